# Tests of the code search, the model and the committed vectors
import filecmp

import numpy as np

import code_search
import ldpc_model as model
import write_vectors

CODE = model.Code()


def status(beats):
    word = beats[-1][0]
    return {
        "sequence": word & 0xFFFF,
        "converged": (word >> 16) & 1,
        "passes": (word >> 20) & 0xF,
        "flips": (word >> 24) & 0x3FFFF,
        "flags": word >> 48,
    }


def codeword_pages(seed):
    codeword = CODE.encode(np.random.default_rng(seed).integers(0, 2, model.DATA_BITS, dtype=np.uint8))
    words = model.column_words(codeword)
    return codeword, [words, words, words]


def page(kind, words, count=None, override=None):
    count = len(words) if count is None else count
    override = override or {}
    return [(int(words[j]) if j < len(words) else 0, j == count - 1, override.get(j, kind)) for j in range(count)]


def full(pages):
    return page(model.HARD, pages[0]) + page(model.SOFT1, pages[1]) + page(model.SOFT2, pages[2])


def write(address, value, last=True):
    return [((address << 24) | value, last, model.CONFIG)]


# base matrix

def test_base_matrix_meets_rules():
    assert code_search.rule_faults(CODE.rows, CODE.shifts) == []


def test_rule_checker_finds_broken_matrices():
    rows, shifts = CODE.rows.copy(), CODE.shifts.copy()
    repeated = rows.copy()
    repeated[0, 2] = repeated[0, 0]
    assert any("repeats a row" in fault for fault in code_search.rule_faults(repeated, shifts))
    assert any("holds 37 circulants" in fault for fault in code_search.rule_faults(repeated, shifts))

    # make two columns that share rows in groups 0 and 1 close a 4-cycle
    shared = np.flatnonzero((rows[0] == rows[0, 0]) & (rows[1] == rows[1, 0]))[1]
    cycle = shifts.copy()
    cycle[1, shared] = (cycle[1, 0] - cycle[0, 0] + cycle[0, shared]) % model.LANES
    assert any("4-cycle" in fault for fault in code_search.rule_faults(rows, cycle))

    duplicate_rows, duplicate_shifts = rows.copy(), shifts.copy()
    duplicate_rows[:, 257] = duplicate_rows[:, 256]
    duplicate_shifts[:, 257] = duplicate_shifts[:, 256]
    assert any("rank" in fault for fault in code_search.rule_faults(duplicate_rows, duplicate_shifts))


def test_committed_code_files_match_search():
    rows, shifts, attempts = code_search.search(code_search.SEED)
    assert code_search.MATRIX_PATH.read_text() == code_search.matrix_text(rows, shifts, code_search.SEED)
    assert code_search.PACKAGE_PATH.read_text() == code_search.package_text(rows, shifts, code_search.SEED)


# encoder and decoder

def test_encoded_codewords_satisfy_every_check():
    matrix = CODE.parity_check_matrix().astype(np.int64)
    for seed in range(4):
        codeword, pages = codeword_pages(seed)
        assert not ((matrix @ codeword.reshape(model.BITS)) & 1).any()


def test_insert_and_replace():
    assert model.insert(3, 3, 1) == (1, 3)
    assert model.insert(1, 3, 2) == (1, 2)
    assert model.insert(1, 2, 2) == (1, 2)
    assert model.replace(0, 2, 0, 1) == (1, 2)
    assert model.replace(0, 2, 3, 1) == (0, 1)
    assert model.replace(1, 1, 1, 3) == (1, 1)


def test_clean_codeword_is_left_unchanged():
    codeword, pages = codeword_pages(10)
    result = model.decode(CODE, codeword, np.full((model.COLUMNS, model.LANES), 3), model.Config(max_passes=15))
    assert result.converged and result.passes == 0 and result.flips == 0
    assert np.array_equal(result.hard, codeword)


def test_decoder_corrects_known_patterns():
    codeword, pages = codeword_pages(11)
    for errors in ([0], [5000, 9215], [17, 900, 2222, 4000, 7777, 8300]):
        hard = codeword.reshape(model.BITS).copy()
        hard[errors] ^= 1
        magnitude = np.full(model.BITS, 3)
        magnitude[errors] = 0
        result = model.decode(CODE, hard, magnitude, model.Config())
        assert result.converged and result.passes == 1 and result.flips == len(errors)
        assert np.array_equal(result.hard, codeword)


def scalar_decode(hard, magnitude, config):
    hard = [int(bit) for bit in np.ravel(hard)]
    magnitude = [int(value) for value in np.ravel(magnitude)]
    syndrome, min1, min2 = [0] * model.CHECKS, [3] * model.CHECKS, [3] * model.CHECKS

    def checks(j, k):
        return [(8 * g + CODE.rows[g, j]) * 32 + (k + CODE.shifts[g, j]) % 32 for g in range(4)]

    def insert(low, high, value):
        if value < low:
            return value, low
        return low, min(high, value)

    touched = set()
    for j in range(model.COLUMNS):
        for g in range(4):
            block_row = 8 * g + CODE.rows[g, j]
            if block_row not in touched:
                touched.add(block_row)
                for c in range(block_row * 32, block_row * 32 + 32):
                    syndrome[c], min1[c], min2[c] = 0, 3, 3
        for k in range(32):
            for c in checks(j, k):
                syndrome[c] ^= hard[32 * j + k]
                min1[c], min2[c] = insert(min1[c], min2[c], magnitude[32 * j + k])

    passes = flips = 0
    largest = None
    while any(syndrome) and passes < config.max_passes:
        passes += 1
        threshold = config.first_threshold if passes == 1 else largest - config.threshold_step
        largest = None
        for j in range(model.COLUMNS):
            for k in range(32):
                bit = 32 * j + k
                metric = 0
                for c in checks(j, k):
                    excluded = min2[c] if magnitude[bit] == min1[c] else min1[c]
                    metric += excluded if syndrome[c] else -excluded
                if not any(syndrome[c] for c in checks(j, k)):
                    continue
                largest = metric if largest is None else max(largest, metric)
                if metric < threshold:
                    continue
                flips += 1
                for c in checks(j, k):
                    syndrome[c] ^= 1
                    if magnitude[bit] == min1[c]:
                        min1[c] = min2[c]
                    min1[c], min2[c] = insert(min1[c], min2[c], config.flip_magnitude)
                hard[bit] ^= 1
                magnitude[bit] = config.flip_magnitude
    return hard, not any(syndrome), passes, flips


def test_decoder_matches_scalar_transcription():
    channel = write_vectors.Channel(CODE, 30)
    configs = [model.Config(), model.Config(0xFAC053, 2, 6, 2, 4), model.Config(0xF9C853, -3, 0, 0, 3)]
    for config in configs:
        pages = channel.reads(0.004)
        hard, magnitude = model.apply_read_table(config.read_table, *(model.column_bits(words) for words in pages))
        result = model.decode(CODE, hard, magnitude, config)
        expected = scalar_decode(hard, magnitude, config)
        assert result.hard.reshape(model.BITS).tolist() == expected[0]
        assert (result.converged, result.passes, result.flips) == expected[1:]


def test_pass_limit_and_threshold_handover():
    codeword, pages = codeword_pages(12)
    hard = codeword.reshape(model.BITS).copy()
    hard[[100, 3000]] ^= 1
    magnitude = np.full(model.BITS, 3)
    stopped = model.decode(CODE, hard, magnitude, model.Config(max_passes=0))
    assert not stopped.converged and stopped.passes == 0 and np.array_equal(stopped.hard.reshape(model.BITS), hard)

    # no flip in pass 1 at threshold 15, then pass 2 flips at 12 less the step
    result = model.decode(CODE, hard, magnitude, model.Config(first_threshold=15, max_passes=2))
    assert result.converged and result.passes == 2 and result.flips == 2


# channel packets

def test_good_codeword_packet():
    codeword, pages = codeword_pages(20)
    decoder = model.Decoder(CODE)
    beats = decoder.run(full(pages) + full(pages))
    assert len(beats) == 2 * 129
    assert [beat[1] for beat in beats[:129]] == [True] + [False] * 128
    assert [beat[2] for beat in beats[:129]] == [False] * 128 + [True]
    words = model.column_words(codeword)
    assert all(beats[i][0] == int(words[2 * i]) | (int(words[2 * i + 1]) << 32) for i in range(128))
    assert status(beats[:129]) == {"sequence": 0, "converged": 1, "passes": 0, "flips": 0, "flags": 0}
    assert status(beats[129:])["sequence"] == 1


def test_type_change_drops_rest_of_packet():
    codeword, pages = codeword_pages(21)
    soft1 = pages[1].copy()
    soft1[40] = (0x04 << 24) | 0
    stream = page(model.HARD, pages[0]) + page(model.SOFT1, soft1, override={40: model.CONFIG, 41: model.HARD})
    decoder = model.Decoder(CODE)
    beats = decoder.run(stream + page(model.SOFT2, pages[2]))
    assert status(beats)["flags"] == model.TYPE
    assert decoder.config.max_passes == 2
    assert all(beat[0] == 0 for beat in beats[:128])


def test_configuration_type_change_keeps_earlier_writes():
    decoder = model.Decoder(CODE)
    decoder.run(write(0x04, 5, last=False) + [(0, False, model.HARD)] + write(0x01, 7))
    assert decoder.config.max_passes == 5 and decoder.config.first_threshold == 3


def test_short_page():
    codeword, pages = codeword_pages(22)
    beats = model.Decoder(CODE).run(page(model.HARD, pages[0], count=287) + full(pages)[288:])
    assert status(beats)["flags"] == model.SHORT


def test_long_page():
    codeword, pages = codeword_pages(23)
    stream = page(model.HARD, pages[0]) + page(model.SOFT1, pages[1], count=290) + page(model.SOFT2, pages[2])
    beats = model.Decoder(CODE).run(stream)
    assert status(beats)["flags"] == model.LONG


def test_hard_page_closes_open_codeword():
    codeword, pages = codeword_pages(24)
    beats = model.Decoder(CODE).run(page(model.HARD, pages[0]) + page(model.SOFT1, pages[1]) + full(pages))
    assert len(beats) == 2 * 129
    assert status(beats[:129])["flags"] == model.ORDER
    assert status(beats[129:]) == {"sequence": 1, "converged": 1, "passes": 0, "flips": 0, "flags": 0}


def test_soft_page_without_hard_page():
    codeword, pages = codeword_pages(25)
    decoder = model.Decoder(CODE)
    decoder.run(write(0x04, 7) + page(model.SOFT1, pages[1]) + write(0x04, 1))
    assert decoder.open.flags == model.NOHARD and decoder.open.config.max_passes == 7
    beats = decoder.run(page(model.SOFT2, pages[2]))
    assert status(beats)["flags"] == model.NOHARD
    beats = decoder.run(page(model.SOFT2, pages[2]))
    assert status(beats) == {"sequence": 1, "converged": 0, "passes": 0, "flips": 0, "flags": model.NOHARD}


def test_unexpected_soft_page():
    codeword, pages = codeword_pages(26)
    beats = model.Decoder(CODE).run(page(model.HARD, pages[0]) + page(model.SOFT2, pages[2]))
    assert status(beats)["flags"] == model.ORDER
    stream = page(model.HARD, pages[0], count=200) + page(model.SOFT2, pages[2])
    assert status(model.Decoder(CODE).run(stream))["flags"] == model.SHORT | model.ORDER


def test_open_codeword_is_never_sent():
    codeword, pages = codeword_pages(27)
    assert model.Decoder(CODE).run(page(model.HARD, pages[0]) + page(model.SOFT1, pages[1])) == []


def test_configuration_registers():
    decoder = model.Decoder(CODE)
    assert decoder.config == model.Config(0xFAC053, 3, 1, 1, 2)
    decoder.run(write(0x01, 0xFFFF10) + write(0x02, 0x0F) + write(0x03, 0x06) + write(0x04, 0x1F) + write(0x06, 9))
    assert decoder.config == model.Config(0xFAC053, -16, 7, 2, 15)
    decoder.run(write(0x05, 0xFFFFFF))
    assert decoder.config == model.Config(0xFAC053, -16, 7, 2, 15)
    decoder.reset()
    assert decoder.config == model.Config() and decoder.sequence == 0


def test_configuration_between_pages_applies_to_next_codeword():
    codeword, pages = codeword_pages(28)
    hard = codeword.reshape(model.BITS).copy()
    hard[[10, 20]] ^= 1
    noisy = [model.column_words(hard)] * 3
    stream = page(model.HARD, noisy[0]) + write(0x04, 0) + page(model.SOFT1, noisy[1]) + page(model.SOFT2, noisy[2])
    beats = model.Decoder(CODE).run(stream + full(noisy))
    assert status(beats[:129])["passes"] == 1 and status(beats[:129])["converged"] == 1
    assert status(beats[129:])["passes"] == 0 and status(beats[129:])["converged"] == 0


def numbers(beats):
    return [(beat[0] & 0xFFFF, beat[0] >> 48) for beat in beats if beat[2]]


def test_sequence_restart():
    codeword, pages = codeword_pages(31)
    restart = write(model.SEQUENCE_RESTART, 0x123456)
    hard, soft1, soft2 = (page(kind, words) for kind, words in zip((model.HARD, model.SOFT1, model.SOFT2), pages))

    # between codewords, between pages, and twice with no codeword opened between
    stream = full(pages) * 2 + restart + full(pages) + hard + restart + soft1 + soft2 + full(pages)
    stream += restart + full(pages) + hard + soft1 + restart + soft2 + restart + full(pages)
    assert [number for number, flags in numbers(model.Decoder(CODE).run(stream))] == [0, 1, 0, 1, 0, 0, 1, 0]

    # a soft page that opens a codeword, and a hard page that cuts one
    beats = model.Decoder(CODE).run(full(pages) + restart + soft1 + soft2 + hard + restart + full(pages))
    assert numbers(beats) == [(0, 0), (0, model.NOHARD), (1, model.ORDER), (0, 0)]

    # with other registers in one packet, each write takes effect
    decoder = model.Decoder(CODE)
    decoder.run(full(pages) + write(0x04, 5, last=False) + write(model.SEQUENCE_RESTART, 0, last=False) + write(0x02, 4))
    assert decoder.sequence == 0 and decoder.config.max_passes == 5 and decoder.config.threshold_step == 4

    # a reset restarts the numbers too
    decoder.reset()
    assert numbers(decoder.run(restart + full(pages) * 2)) == [(0, 0), (1, 0)]


def test_dropped_restart():
    codeword, pages = codeword_pages(32)
    soft1 = pages[1].copy()
    soft1[40] = model.SEQUENCE_RESTART << 24
    dropped = write(0x04, 3, last=False) + [(model.SEQUENCE_RESTART << 24, False, model.HARD)] + write(model.SEQUENCE_RESTART, 0)
    stream = full(pages) + dropped + full(pages)
    stream += page(model.HARD, pages[0]) + page(model.SOFT1, soft1, override={40: model.CONFIG}) + page(model.SOFT2, pages[2])
    decoder = model.Decoder(CODE)
    beats = decoder.run(stream + full(pages))
    assert numbers(beats) == [(0, 0), (1, 0), (2, model.TYPE), (3, 0)]
    assert decoder.config.max_passes == 3


def test_read_table():
    hard_read = np.array([0, 0, 0, 0, 1, 1, 1, 1])
    soft1 = np.array([0, 0, 1, 1, 0, 0, 1, 1])
    soft2 = np.array([0, 1, 0, 1, 0, 1, 0, 1])
    decision, magnitude = model.apply_read_table(0xFAC053, hard_read, soft1, soft2)
    assert decision.tolist() == [0, 0, 0, 0, 1, 1, 1, 1]
    assert magnitude.tolist() == [3, 2, 1, 0, 0, 1, 2, 3]

    # inverted decisions give the complement, which is also a codeword
    codeword, pages = codeword_pages(29)
    inverted = sum((((0xFAC053 >> (3 * i)) & 0x7) ^ 0x4) << (3 * i) for i in range(8))
    beats = model.Decoder(CODE).run(write(0x00, inverted) + full(pages))
    words = model.column_words(codeword ^ 1)
    assert beats[5][0] == int(words[10]) | (int(words[11]) << 32)
    assert status(beats)["converged"] == 1


# committed vectors

def test_malformed_run_flags():
    run = write_vectors.malformed(CODE)
    flags = [fields[2] for fields in run.status_fields()]
    assert flags == [0, model.SHORT, model.LONG, 0, model.ORDER, model.TYPE, model.TYPE, 0, model.NOHARD,
                     model.NOHARD, model.NOHARD | model.ORDER, model.ORDER, 0, model.SHORT | model.ORDER, model.ORDER,
                     0, model.SHORT, model.TYPE | model.SHORT, model.LONG, 0]


def checked_status_words(folder):
    # Status words that the bench compares: every output of the last segment, and of any other segment only the
    # beats before the reset that ends it
    def values(name):
        lines = (folder / name).read_text().splitlines()[1:]
        return [int(line, 16) for line in lines if line]

    expected = values("expected.hex")
    words = []
    first = 0
    segments = values("segments.hex")
    for index, segment in enumerate(segments):
        count = (segment >> 32) & 0xFFFFFFFF
        checked = count if index == len(segments) - 1 else segment & 0xFFFFFFFF
        words += [beat & ((1 << 64) - 1) for beat in expected[first:first + checked] if (beat >> 64) & 1]
        first += count
    return words


def test_status_fields_seen_in_every_slot():
    fields = {"sequence": (0, write_vectors.SEQUENCE_BITS), "converged": (16, 1), "passes": (20, 4),
              "flips": (24, write_vectors.FLIP_BITS), "flags": (48, 5)}
    seen = set()
    # the sequence run restarts the numbers, so they no longer give the slot
    for build in write_vectors.RUNS:
        if build is write_vectors.sequence:
            continue
        for word in checked_status_words(write_vectors.CASES_PATH / build.__name__):
            slot = (word & 0xFFFF) % 3
            seen |= {(slot, bit, (word >> bit) & 1) for bit in range(64)}
    missing = [(name, slot, bit - low, value) for name, (low, width) in fields.items() for slot in range(3)
               for bit in range(low, low + width) for value in (0, 1) if (slot, bit, value) not in seen]
    assert missing == []


def test_threshold_run_flips_the_top_bit_alone():
    fields = [status([(word,)]) for word in checked_status_words(write_vectors.CASES_PATH / "thresholds")]
    assert len(fields) == model.LANES + 6
    assert all((field["passes"], field["flips"], field["converged"]) == (2, 1, 0) for field in fields[:model.LANES])
    assert (fields[model.LANES]["passes"], fields[model.LANES]["flips"]) == (3, 1)


def test_sequence_run_numbers():
    # sequence number and flags of every status word, as the interface's table of restarts gives them
    expected = [(0, 0), (0, 0), (1, 0), (0, 0), (1, 0), (0, 0), (1, 0), (2, 0), (0, 0), (1, model.ORDER), (0, 0),
                (1, 0), (0, model.NOHARD), (1, 0), (0, 0), (1, 0), (0, 0), (1, 0), (2, model.NOHARD | model.SHORT),
                (0, 0), (0, 0), (1, 0), (2, 0), (3, model.TYPE), (4, 0), (5, 0), (6, 0), (0, 0), (1, 0), (0, 0), (1, 0)]
    words = checked_status_words(write_vectors.CASES_PATH / "sequence")
    assert [(word & 0xFFFF, word >> 48) for word in words] == expected


def is_restart(beat):
    return beat >> 24 & 0xFF == model.SEQUENCE_RESTART and beat >> 33 & 3 == model.CONFIG


def test_sequence_run_marks():
    lines = (write_vectors.CASES_PATH / "sequence" / "stimulus.hex").read_text().splitlines()[1:]
    beats = [int(line, 16) for line in lines]
    marked = {mark: [number for number, beat in enumerate(beats) if beat & mark]
              for mark in (write_vectors.AT_ONCE, write_vectors.IN_HOLD, write_vectors.RELEASE)}
    assert len(marked[write_vectors.IN_HOLD]) == 1 and len(marked[write_vectors.RELEASE]) == 1
    assert marked[write_vectors.IN_HOLD][0] < marked[write_vectors.RELEASE][0]
    assert is_restart(beats[marked[write_vectors.IN_HOLD][0]])

    # Each beat taken at once is a restart or follows one. Among them are the hard page's first beat after a
    # packet that ends with a restart, and a restart in the first beat after a reset.
    for number in marked[write_vectors.AT_ONCE]:
        assert is_restart(beats[number]) or is_restart(beats[number - 1])
    assert any(beats[number] >> 33 & 3 == model.HARD and beats[number - 1] >> 32 & 1
               for number in marked[write_vectors.AT_ONCE])
    assert any(beats[number] >> 35 & 1 and is_restart(beats[number]) for number in marked[write_vectors.AT_ONCE])


def test_committed_vectors_match_writer(tmp_path):
    output = tmp_path / "vectors"
    code = model.Code()
    for build in write_vectors.RUNS:
        run = build(code)
        run.write(output / run.name)
        for name in ("stimulus.hex", "expected.hex", "segments.hex"):
            assert filecmp.cmp(output / run.name / name, write_vectors.CASES_PATH / run.name / name, shallow=False)
    committed = sorted(path.name for path in write_vectors.CASES_PATH.iterdir() if path.is_dir())
    assert committed == sorted(build.__name__ for build in write_vectors.RUNS)


# further runs

def test_further_runs_cut_every_length():
    lengths = [length for number in range(1, len(write_vectors.CUT_RUNS) + 1) for length in write_vectors.cut_lengths(number)]
    assert lengths == list(range(1, model.COLUMNS))
    names = [build.__name__ for build in write_vectors.EXTRA_RUNS]
    assert len(set(names)) == len(names)
    assert not set(names) & {build.__name__ for build in write_vectors.RUNS}


def test_cut_run_closes_each_cut_before_a_good_codeword():
    run = write_vectors.cut_run(1)(CODE)
    assert write_vectors.bench_faults(run) == []
    expected = []
    for length in write_vectors.cut_lengths(1):
        expected += [model.SHORT, 0]
        if write_vectors.in_drop_window(length):
            expected += [model.SHORT, model.NOHARD | model.ORDER, 0]
    assert [fields[2] for fields in run.status_fields()] == expected
