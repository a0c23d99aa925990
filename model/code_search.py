# Seeded search for the base matrix of the quasi-cyclic code
import argparse
import pathlib

import numpy as np

LANES = 32
COLUMNS = 288
GROUPS = 4
ROWS_PER_GROUP = 8
WORDS = COLUMNS // 2
DATA_COLUMNS = 256
WINDOW = 4
TARGET_RANK = 1021
SEED = 1

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MATRIX_PATH = REPOSITORY / "model" / "base_matrix.txt"
PACKAGE_PATH = REPOSITORY / "rtl" / "ldpc_code_pkg.sv"


def gf2_rank(bits):
    rows, columns = bits.shape
    padded = np.zeros((rows, -(-columns // 64) * 64), dtype=np.uint8)
    padded[:, :columns] = bits
    packed = np.packbits(padded, axis=1, bitorder="little").view(np.uint64).copy()

    rank = 0
    for column in range(columns):
        word = column // 64
        bit = np.uint64(column % 64)
        column_bits = (packed[:, word] >> bit) & np.uint64(1)
        candidates = np.flatnonzero(column_bits[rank:])
        if candidates.size == 0:
            continue
        pivot = rank + candidates[0]
        packed[[rank, pivot]] = packed[[pivot, rank]]
        column_bits[[rank, pivot]] = column_bits[[pivot, rank]]
        below = column_bits.astype(bool)
        below[: rank + 1] = False
        packed[below] ^= packed[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def lift(rows, shifts, first_column, last_column):
    width = (last_column - first_column) * LANES
    matrix = np.zeros((GROUPS * ROWS_PER_GROUP * LANES, width), dtype=np.uint8)
    lanes = np.arange(LANES)
    for j in range(first_column, last_column):
        for g in range(GROUPS):
            block_row = g * ROWS_PER_GROUP + rows[g, j]
            checks = block_row * LANES + (lanes + shifts[g, j]) % LANES
            matrix[checks, (j - first_column) * LANES + lanes] = 1
    return matrix


def rule_faults(rows, shifts):
    faults = []

    # shape and range
    if rows.shape != (GROUPS, COLUMNS) or shifts.shape != (GROUPS, COLUMNS):
        return ["table is not 4 groups by 288 columns"]
    if rows.min() < 0 or rows.max() >= ROWS_PER_GROUP:
        faults.append("row out of range")
    if shifts.min() < 0 or shifts.max() >= LANES:
        faults.append("shift out of range")
    if faults:
        return faults

    # four consecutive columns in four rows
    for g in range(GROUPS):
        for j in range(COLUMNS):
            window = [rows[g, (j + i) % COLUMNS] for i in range(WINDOW)]
            if len(set(window)) != WINDOW:
                faults.append(f"group {g} repeats a row in columns {j} to {(j + WINDOW - 1) % COLUMNS}")

    # circulants per block row
    for g in range(GROUPS):
        counts = np.bincount(rows[g], minlength=ROWS_PER_GROUP)
        for r in range(ROWS_PER_GROUP):
            if counts[r] != COLUMNS // ROWS_PER_GROUP:
                faults.append(f"block row {g * ROWS_PER_GROUP + r} holds {counts[r]} circulants")

    # cycles of length four
    for ga in range(GROUPS):
        for gb in range(ga + 1, GROUPS):
            shared = (rows[ga][:, None] == rows[ga][None, :]) & (rows[gb][:, None] == rows[gb][None, :])
            difference_a = (shifts[ga][:, None] - shifts[ga][None, :]) % LANES
            difference_b = (shifts[gb][:, None] - shifts[gb][None, :]) % LANES
            cycles = np.triu(shared & (difference_a == difference_b), k=1)
            for j1, j2 in zip(*np.nonzero(cycles)):
                faults.append(f"4-cycle between columns {j1} and {j2} in groups {ga} and {gb}")

    # parity rank
    rank = gf2_rank(lift(rows, shifts, DATA_COLUMNS, COLUMNS))
    if rank != TARGET_RANK:
        faults.append(f"parity columns reach rank {rank}, not {TARGET_RANK}")
    return faults


def windows_distinct(sequence):
    return all(len(set(sequence[i:i + WINDOW])) == WINDOW for i in range(len(sequence) - WINDOW + 1))


def row_sequence(rng):
    # Every run of eight columns is a permutation of the rows, which balances the rows. A permutation is drawn
    # again until the windows across its start are distinct, and the whole sequence until the wrap is.
    while True:
        sequence = []
        for run in range(COLUMNS // ROWS_PER_GROUP):
            while True:
                permutation = rng.permutation(ROWS_PER_GROUP).tolist()
                if windows_distinct(sequence[-(WINDOW - 1):] + permutation):
                    break
            sequence.extend(permutation)
        if windows_distinct(sequence[-(WINDOW - 1):] + sequence[:WINDOW - 1]):
            return np.array(sequence, dtype=np.int64)


def choose_shifts(rows, rng):
    shifts = np.zeros((GROUPS, COLUMNS), dtype=np.int64)
    for j in range(COLUMNS):
        while True:
            shifts[0, j] = rng.integers(LANES)
            placed = True
            for g in range(1, GROUPS):
                forbidden = set()
                for h in range(g):
                    earlier = np.flatnonzero((rows[g, :j] == rows[g, j]) & (rows[h, :j] == rows[h, j]))
                    forbidden.update(((shifts[g, earlier] + shifts[h, j] - shifts[h, earlier]) % LANES).tolist())
                allowed = [s for s in range(LANES) if s not in forbidden]
                if not allowed:
                    placed = False
                    break
                shifts[g, j] = allowed[rng.integers(len(allowed))]
            if placed:
                break
    return shifts


def search(seed):
    rng = np.random.default_rng(seed)
    attempt = 0
    while True:
        attempt += 1
        rows = np.stack([row_sequence(rng) for g in range(GROUPS)])
        shifts = choose_shifts(rows, rng)
        if not rule_faults(rows, shifts):
            return rows, shifts, attempt


def first_columns(rows):
    first = np.zeros((GROUPS, COLUMNS), dtype=np.int64)
    for g in range(GROUPS):
        for r in range(ROWS_PER_GROUP):
            first[g, np.flatnonzero(rows[g] == r)[0]] = 1
    return first


def matrix_text(rows, shifts, seed):
    lines = [f"# generated by model/code_search.py (seed {seed}), do not edit"]
    for j in range(COLUMNS):
        fields = [str(j)]
        for g in range(GROUPS):
            fields += [str(rows[g, j]), str(shifts[g, j])]
        lines.append(" ".join(fields))
    return "\n".join(lines) + "\n"


def package_text(rows, shifts, seed):
    first = first_columns(rows)
    lines = [
        f"// generated by model/code_search.py (seed {seed}), do not edit",
        "package ldpc_code_pkg;",
        "",
        "  localparam int LANES = 32;",
        "  localparam int COLUMNS = 288;",
        "  localparam int GROUPS = 4;",
        "  localparam int ROWS_PER_GROUP = 8;",
        "  localparam int WORDS = 144;",
        "",
        "  // group g in bits 9g+8:9g as {first, row[2:0], shift[4:0]}",
        "  function automatic logic [35:0] column_entry(input logic [8:0] column);",
        "    case (column)",
    ]
    for j in range(COLUMNS):
        entry = 0
        for g in range(GROUPS):
            field = (first[g, j] << 8) | (rows[g, j] << 5) | shifts[g, j]
            entry |= int(field) << (9 * g)
        lines.append(f"      9'd{j}: column_entry = 36'h{entry:09x};")
    lines += [
        "      default: column_entry = 36'h0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--matrix", type=pathlib.Path, default=MATRIX_PATH)
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE_PATH)
    arguments = parser.parse_args()

    rows, shifts, attempts = search(arguments.seed)
    arguments.matrix.write_text(matrix_text(rows, shifts, arguments.seed))
    arguments.package.write_text(package_text(rows, shifts, arguments.seed))
    print(f"seed {arguments.seed}: matrix found in {attempts} attempts")


if __name__ == "__main__":
    main()
