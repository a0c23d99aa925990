# Reference model of ldpc_decoder: code, encoder, decoder and channel-port rules
import dataclasses
import pathlib

import numpy as np

LANES = 32
COLUMNS = 288
GROUPS = 4
ROWS_PER_GROUP = 8
BLOCK_ROWS = GROUPS * ROWS_PER_GROUP
CHECKS = BLOCK_ROWS * LANES
BITS = COLUMNS * LANES
DATA_COLUMNS = 256
DATA_BITS = DATA_COLUMNS * LANES
PARITY_BITS = BITS - DATA_BITS
OUTPUT_DATA_BEATS = DATA_COLUMNS // 2
MATRIX_PATH = pathlib.Path(__file__).resolve().parent / "base_matrix.txt"

HARD = 0
SOFT1 = 1
SOFT2 = 2
CONFIG = 3

SHORT = 1 << 0
LONG = 1 << 1
ORDER = 1 << 2
TYPE = 1 << 3
NOHARD = 1 << 4

SEQUENCE_RESTART = 0x05


class Code:
    def __init__(self, path=MATRIX_PATH):
        table = np.loadtxt(path, comments="#", dtype=np.int64)
        if table.shape != (COLUMNS, 1 + 2 * GROUPS) or not np.array_equal(table[:, 0], np.arange(COLUMNS)):
            raise ValueError(f"{path} is not a table of {COLUMNS} columns")
        self.rows = table[:, 1::2].T.copy()
        self.shifts = table[:, 2::2].T.copy()

        # checks of every column, group and lane
        lanes = np.arange(LANES)
        block_rows = np.arange(GROUPS)[None, :] * ROWS_PER_GROUP + self.rows.T
        self.block_rows = block_rows
        self.check_index = block_rows[:, :, None] * LANES + (lanes[None, None, :] + self.shifts.T[:, :, None]) % LANES
        self.bit_checks = self.check_index.transpose(0, 2, 1).reshape(BITS, GROUPS)

        self._parity_solution = None

    def parity_check_matrix(self):
        matrix = np.zeros((CHECKS, BITS), dtype=np.uint8)
        matrix[self.bit_checks, np.arange(BITS)[:, None]] = 1
        return matrix

    def syndrome(self, codeword):
        ones = self.bit_checks[np.asarray(codeword).reshape(BITS) == 1]
        return (np.bincount(ones.ravel(), minlength=CHECKS) & 1).astype(np.uint8)

    def _prepare_encoder(self):
        # Reduce [H_parity | I] once. The three parity columns without a pivot are the free bits and stay zero.
        parity = self.parity_check_matrix()[:, DATA_BITS:]
        augmented = np.concatenate([parity, np.eye(CHECKS, dtype=np.uint8)], axis=1)
        packed = np.packbits(augmented, axis=1, bitorder="little").view(np.uint64).copy()

        pivot_columns = []
        rank = 0
        for column in range(PARITY_BITS):
            word = column // 64
            bit = np.uint64(column % 64)
            column_bits = (packed[:, word] >> bit) & np.uint64(1)
            candidates = np.flatnonzero(column_bits[rank:])
            if candidates.size == 0:
                continue
            pivot = rank + candidates[0]
            packed[[rank, pivot]] = packed[[pivot, rank]]
            column_bits[[rank, pivot]] = column_bits[[pivot, rank]]
            others = column_bits.astype(bool)
            others[rank] = False
            packed[others] ^= packed[rank]
            pivot_columns.append(column)
            rank += 1

        transform = np.unpackbits(packed.view(np.uint8), axis=1, bitorder="little")[:, PARITY_BITS:PARITY_BITS + CHECKS]
        self._parity_solution = (np.array(pivot_columns), transform[:rank].astype(np.int64))

    def encode(self, data):
        if self._parity_solution is None:
            self._prepare_encoder()
        pivot_columns, transform = self._parity_solution

        codeword = np.zeros(BITS, dtype=np.uint8)
        codeword[:DATA_BITS] = np.asarray(data).reshape(DATA_BITS)
        target = self.syndrome(codeword).astype(np.int64)
        codeword[DATA_BITS + pivot_columns] = (transform @ target) & 1
        return codeword.reshape(COLUMNS, LANES)


@dataclasses.dataclass
class Config:
    read_table: int = 0xFAC053
    first_threshold: int = 3
    threshold_step: int = 1
    flip_magnitude: int = 1
    max_passes: int = 2

    def write(self, address, value):
        if address == 0x00:
            self.read_table = value & 0xFFFFFF
        elif address == 0x01:
            self.first_threshold = (value & 0x1F) - ((value & 0x10) << 1)
        elif address == 0x02:
            self.threshold_step = value & 0x7
        elif address == 0x03:
            self.flip_magnitude = value & 0x3
        elif address == 0x04:
            self.max_passes = value & 0xF


@dataclasses.dataclass
class Result:
    hard: np.ndarray
    converged: bool
    passes: int
    flips: int


def apply_read_table(read_table, hard, soft1, soft2):
    index = (np.asarray(hard, dtype=np.int64) << 2) | (np.asarray(soft1, dtype=np.int64) << 1) | np.asarray(soft2)
    entry = (read_table >> (3 * index)) & 0x7
    return (entry >> 2).astype(np.uint8), (entry & 0x3).astype(np.int64)


def insert(min1, min2, magnitude):
    below_first = magnitude < min1
    new_min2 = np.where(below_first, min1, np.where(magnitude < min2, magnitude, min2))
    new_min1 = np.where(below_first, magnitude, min1)
    return new_min1, new_min2


def replace(min1, min2, old, new):
    min1 = np.where(old == min1, min2, min1)
    return insert(min1, min2, new)


def decode(code, hard, magnitude, config):
    hard = np.array(hard, dtype=np.uint8).reshape(COLUMNS, LANES)
    magnitude = np.array(magnitude, dtype=np.int64).reshape(COLUMNS, LANES)
    syndrome = np.zeros(CHECKS, dtype=np.uint8)
    min1 = np.full(CHECKS, 3, dtype=np.int64)
    min2 = np.full(CHECKS, 3, dtype=np.int64)

    # initializing sweep
    touched = np.zeros(BLOCK_ROWS, dtype=bool)
    for j in range(COLUMNS):
        for block_row in code.block_rows[j]:
            if not touched[block_row]:
                touched[block_row] = True
                checks = slice(block_row * LANES, (block_row + 1) * LANES)
                syndrome[checks] = 0
                min1[checks] = 3
                min2[checks] = 3
        index = code.check_index[j]
        syndrome[index] ^= hard[j]
        min1[index], min2[index] = insert(min1[index], min2[index], magnitude[j])

    # flip passes
    passes = 0
    flips = 0
    largest = None
    while syndrome.any() and passes < config.max_passes:
        passes += 1
        threshold = config.first_threshold if passes == 1 else largest - config.threshold_step
        largest = None
        for j in range(COLUMNS):
            index = code.check_index[j]
            check_syndrome = syndrome[index]
            check_min1 = min1[index]
            check_min2 = min2[index]
            bit_magnitude = magnitude[j]

            # metric
            excluded = np.where(bit_magnitude == check_min1, check_min2, check_min1)
            metric = np.where(check_syndrome == 1, excluded, -excluded).sum(axis=0)
            unsatisfied = check_syndrome.any(axis=0)
            if not unsatisfied.any():
                continue
            column_largest = int(metric[unsatisfied].max())
            largest = column_largest if largest is None else max(largest, column_largest)

            # flip and check update
            flip = unsatisfied & (metric >= threshold)
            if not flip.any():
                continue
            flips += int(flip.sum())
            new_min1, new_min2 = replace(check_min1, check_min2, bit_magnitude, config.flip_magnitude)
            syndrome[index] = check_syndrome ^ flip
            min1[index] = np.where(flip, new_min1, check_min1)
            min2[index] = np.where(flip, new_min2, check_min2)
            hard[j] ^= flip.astype(np.uint8)
            magnitude[j] = np.where(flip, config.flip_magnitude, bit_magnitude)

    return Result(hard=hard, converged=not syndrome.any(), passes=passes, flips=flips)


def column_words(bits):
    weights = np.uint64(1) << np.arange(LANES, dtype=np.uint64)
    return (np.asarray(bits, dtype=np.uint64).reshape(-1, LANES) * weights).sum(axis=1).astype(np.uint64)


def column_bits(words):
    words = np.asarray(words, dtype=np.uint64).reshape(-1, 1)
    return ((words >> np.arange(LANES, dtype=np.uint64)) & np.uint64(1)).astype(np.uint8)


def status_word(sequence, converged, passes, flips, flags):
    return (sequence & 0xFFFF) | (int(converged) << 16) | (passes << 20) | (flips << 24) | (flags << 48)


def output_packet(hard, sequence, converged, passes, flips, flags):
    words = column_words(hard[:DATA_COLUMNS])
    beats = []
    for i in range(OUTPUT_DATA_BEATS):
        data = int(words[2 * i]) | (int(words[2 * i + 1]) << 32)
        beats.append((data, i == 0, False))
    beats.append((status_word(sequence, converged, passes, flips, flags), False, True))
    return beats


class Codeword:
    def __init__(self, sequence, config, flags):
        self.sequence = sequence
        self.config = dataclasses.replace(config)
        self.flags = flags
        self.expected = SOFT1
        self.pages = np.zeros((3, COLUMNS), dtype=np.uint64)


class Decoder:
    def __init__(self, code):
        self.code = code
        self.reset()

    def reset(self):
        self.config = Config()
        self.sequence = 0
        self.open = None
        self.packet_type = None
        self.beat_number = 0
        self.dropping = False

    def beat(self, data, last, user):
        # Takes one accepted channel beat and returns the output beats of any codeword that it closes.
        output = []
        if self.packet_type is None:
            self.packet_type = user
            self.beat_number = 0
            self.dropping = False
            if user != CONFIG:
                output += self._page_start(user)

        kind = self.packet_type
        if user != kind and not self.dropping:
            self.dropping = True
            if kind != CONFIG:
                self.open.flags |= TYPE

        if kind == CONFIG:
            if not self.dropping:
                self._write((data >> 24) & 0xFF, data & 0xFFFFFF)
        else:
            if self.beat_number >= COLUMNS:
                self.open.flags |= LONG
            elif not self.dropping:
                self.open.pages[kind, self.beat_number] = data

        if last:
            if kind != CONFIG:
                output += self._page_end(kind)
            self.packet_type = None
        else:
            self.beat_number += 1
        return output

    def _write(self, address, value):
        # a restart acts on the codewords opened after it
        if address == SEQUENCE_RESTART:
            self.sequence = 0
        else:
            self.config.write(address, value)

    def _page_start(self, kind):
        output = []
        if kind == HARD:
            if self.open is not None:
                self.open.flags |= ORDER
                output += self._close()
            self._open(0)
        elif self.open is None:
            self._open(NOHARD)
        elif kind != self.open.expected:
            self.open.flags |= ORDER
        return output

    def _page_end(self, kind):
        if self.beat_number < COLUMNS - 1:
            self.open.flags |= SHORT
        if kind == SOFT2:
            return self._close()
        self.open.expected = SOFT1 if kind == HARD else SOFT2
        return []

    def _open(self, flags):
        self.open = Codeword(self.sequence, self.config, flags)
        self.sequence = (self.sequence + 1) & 0xFFFF

    def _close(self):
        codeword = self.open
        self.open = None
        if codeword.flags:
            zero = np.zeros((COLUMNS, LANES), dtype=np.uint8)
            return output_packet(zero, codeword.sequence, False, 0, 0, codeword.flags)

        hard_read, soft1, soft2 = (column_bits(page) for page in codeword.pages)
        hard, magnitude = apply_read_table(codeword.config.read_table, hard_read, soft1, soft2)
        result = decode(self.code, hard, magnitude, codeword.config)
        return output_packet(result.hard, codeword.sequence, result.converged, result.passes, result.flips, 0)

    def run(self, beats):
        output = []
        for data, last, user in beats:
            output += self.beat(data, last, user)
        return output
