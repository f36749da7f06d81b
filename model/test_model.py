import filecmp
import random

import pytest

import gen_cases
import rans_model as rm

CASES = {case.name: case for case in gen_cases.all_cases()}
BASES = gen_cases.symbol_map(gen_cases.BASES)


@pytest.fixture(scope="module")
def decoded():
    return {name: case.decode() for name, case in CASES.items()}


def expected_beats(segments, symbols):
    """Packs each lane on its own and orders the beats by the round that completes them."""
    keyed = []
    for lane, segment in enumerate(segments):
        for start in range(0, len(segment), 4):
            chunk = segment[start:start + 4]
            data = sum(symbols[s] << (8 * b) for b, s in enumerate(chunk))
            last = start + len(chunk) == len(segment)
            beat = rm.OutBeat(int(start == 0), lane, int(last), (1 << len(chunk)) - 1, data)
            keyed.append((start + len(chunk) - 1, lane, beat))
    return [beat for _, _, beat in sorted(keyed)]


def random_block(rng, lanes, alphabet, longest=60):
    rows = gen_cases.quality_rows(alphabet, 1.0, 3.0)
    lengths = [rng.choice([0, 1, 2, 5, rng.randrange(longest)]) for _ in range(lanes)]
    return [gen_cases.markov(rng, rows, n) for n in lengths]


def run_block(segments, alphabet, log_interval, symbols=BASES, extra_words=()):
    lanes = len(segments)
    beats = rm.config_packet(alphabet, log_interval, [len(s) for s in segments], symbols)
    words = rm.encode_block(segments, alphabet, log_interval)
    beats += rm.block_packet(list(words) + list(extra_words))
    output, decoder = rm.decode(beats, lanes)
    return output, decoder, words


def correction(config, event):
    shift = config.log_interval - rm.PROB_BITS
    scaled = [c >> shift if shift >= 0 else c << -shift for c in event.counts[:config.alphabet]]
    return rm.PROB_SCALE - sum(max(g, rm.MIN_FREQ) for g in scaled)


# FREQUENCY RULES

def test_uniform_remainder():
    assert rm.uniform_freqs(3)[:4] == [342, 341, 341, 0]
    assert rm.uniform_freqs(5)[:6] == [205, 205, 205, 205, 204, 0]
    assert rm.uniform_freqs(1) == [1024] + [0] * 15
    assert rm.uniform_freqs(16) == [64] * 16


def test_tie_gives_lowest_symbol_the_correction():
    counts = [0] * 16
    counts[2], counts[5], counts[9] = 31, 31, 2
    freqs = rm.rebuild_freqs(counts, 16, 6)
    assert freqs[2] == 496 - 52
    assert freqs[5] == 496
    assert freqs[9] == 32
    assert [f for s, f in enumerate(freqs) if s not in (2, 5, 9)] == [4] * 13


def test_tie_in_intervals_case(decoded):
    _, decoder = decoded["intervals"]
    ties = [e for b in decoder.blocks for e in b.rebuilds
            if sorted(c for c in e.counts if c) == [2, 31, 31]]
    assert ties
    event = ties[0]
    a, b = [s for s, c in enumerate(event.counts) if c == 31]
    assert event.freqs[a] == 444 and event.freqs[b] == 496


def test_correction_goes_positive_above_interval_1024():
    counts = [1001, 1001, 46] + [0] * 13
    assert rm.rebuild_freqs(counts, 3, 11)[:3] == [501, 500, 23]


@pytest.mark.parametrize("log_interval", range(rm.LOG_INTERVAL_MIN, rm.LOG_INTERVAL_MAX + 1))
def test_rebuild_bounds(log_interval):
    rng = random.Random(log_interval)
    total = 1 << log_interval
    for alphabet in range(1, 17):
        shapes = [[total] + [0] * (alphabet - 1),
                  [total - alphabet + 1] + [1] * (alphabet - 1)]
        for sharing in range(1, alphabet + 1):
            even = [total // sharing] * sharing + [0] * (alphabet - sharing)
            even[sharing - 1] += total - sum(even)
            shapes += [even, even[::-1]]
        for _ in range(40):
            cuts = sorted(rng.randrange(total + 1) for _ in range(alphabet - 1))
            shapes.append([b - a for a, b in zip([0] + cuts, cuts + [total])])
        for shape in shapes:
            freqs = rm.rebuild_freqs(shape + [0] * (16 - alphabet), alphabet, log_interval)
            assert min(freqs[:alphabet]) >= rm.MIN_FREQ
            assert not any(freqs[alphabet:])


# DECODING BY HAND

def test_hand_decoded_block():
    beats = rm.config_packet(4, 6, [2, 0, 0, 0], BASES)
    beats += rm.block_packet([0x0001, 0x2345, 0xBEEF])
    output, decoder = rm.decode(beats)

    # 0x12345 has slot 837, which gives T and x' = 256 * 72 + 69, so 0xBEEF is taken.
    # Slot 751 of the new state then gives G in context T.
    assert decoder.blocks[0].symbols[0] == [3, 2]
    state = 18501 << 16 | 0xBEEF
    assert decoder.blocks[0].final_states[0] == 256 * (state >> 10) + 751 - 512
    assert output == [rm.OutBeat(1, 0, 1, 0x3, ord("T") | ord("G") << 8)]


def test_word_order_by_hand():
    beats = rm.config_packet(4, 6, [1, 0, 1, 0], BASES)
    beats += rm.block_packet([0x0001, 0x0002, 0x0000, 0x0000, 0x1111, 0x2222])
    _, decoder = rm.decode(beats)

    # high halves in lane order, then low halves, then one word each in lane order
    assert decoder.blocks[0].final_states[0] == 256 * 64 << 16 | 0x1111
    assert decoder.blocks[0].final_states[2] == 256 * 128 << 16 | 0x2222


def test_alphabet_one_takes_no_word():
    segments = [[0] * 70, [0] * 3, [], [0]]
    output, decoder, words = run_block(segments, 1, 6)
    assert len(words) == 6
    assert decoder.blocks[0].round_words == [0] * 70
    assert decoder.blocks[0].final_states == [rm.STATE_LOW] * 2 + [0] + [rm.STATE_LOW]
    assert len(decoder.blocks[0].rebuilds) == 1


# CASES

@pytest.mark.parametrize("name", CASES)
def test_case_round_trip(name, decoded):
    case = CASES[name]
    _, decoder = decoded[name]
    assert len(decoder.blocks) == len(case.blocks)
    for record, expected in zip(decoder.blocks, case.blocks):
        if expected.truncated:
            assert record.status == rm.STATUS_UNDERRUN
            continue
        assert record.status == 0
        assert record.symbols == expected.segments
        assert record.words_used <= record.words_in_packet


@pytest.mark.parametrize("name", CASES)
def test_lanes_end_at_initial_state(name, decoded):
    case = CASES[name]
    _, decoder = decoded[name]
    for record, expected in zip(decoder.blocks, case.blocks):
        if not expected.truncated:
            for state, segment in zip(record.final_states, expected.segments):
                assert state == (rm.STATE_LOW if segment else 0)


@pytest.mark.parametrize("name", ["clean", "clean.lanes3", "clean.lanes5", "alphabets",
                                  "alphabets.lanes3", "alphabets.lanes5", "segments",
                                  "intervals", "workload"])
def test_case_beat_order(name, decoded):
    output, decoder = decoded[name]
    beats = []
    for record in decoder.blocks:
        beats += expected_beats(record.symbols, record.config.symbol_map)
    assert output == beats


def test_case_coverage(decoded):
    blocks = {name: d.blocks for name, (_, d) in decoded.items()}

    for record in blocks["workload"]:
        assert [(e.round, e.lane) for e in record.rebuilds] == [(1023, lane) for lane in range(4)]

    rounds_64 = {}
    for e in blocks["intervals"][0].rebuilds:
        rounds_64.setdefault(e.round, []).append(e.lane)
    assert max(len(lanes) for lanes in rounds_64.values()) >= 3
    assert any(b.config.log_interval == 10 and b.rebuilds for b in blocks["intervals"])
    assert any(b.config.log_interval > 10 and b.rebuilds for b in blocks["intervals"])
    assert any(correction(b.config, e) > 0 and e.round < len(b.symbols[e.lane]) - 1
               for b in blocks["intervals"] for e in b.rebuilds)

    lengths = {n for b in blocks["segments"] for n in b.config.lengths}
    assert {0, 1} <= lengths
    assert any(not any(b.config.lengths) for b in blocks["segments"])
    tails = [b.rounds - 1 - max(i for i, w in enumerate(b.round_words) if w)
             for b in blocks["segments"] if any(b.round_words)]
    assert max(tails) >= 20

    sizes = {b.config.alphabet for b in blocks["alphabets"]}
    assert sizes == {1, 3, 4, 5, 16}
    assert any(b.status == 0 and b.words_used % 2 and b.words_in_packet == b.words_used + 1
               for name in blocks for b in blocks[name])

    _, malformed = decoded["malformed"]
    assert {code for code, _ in malformed.statuses} == {1, 2, 3, 4}
    assert [b.words_in_packet - b.words_used for b in malformed.blocks if b.status == 0][-2] >= 40
    assert any(b.status == rm.STATUS_UNDERRUN and b.rounds == 0 for b in malformed.blocks)


def test_two_symbol_groups_in_every_lane(decoded):
    _, decoder = decoded["intervals"]
    shared = set()
    for record in decoder.blocks:
        alphabet = record.config.alphabet
        for event in record.rebuilds:
            cums = rm.cumulative(event.freqs)[1:alphabet]
            if record.config.log_interval == 10 and sum(c % 4 != 0 for c in cums) >= 8:
                shared.add(event.lane)
    assert shared == set(range(4))


@pytest.mark.parametrize("name", CASES)
def test_case_file_format(name):
    lines_in = (gen_cases.CASES_DIR / f"{name}.in.hex").read_text().splitlines()
    lines_out = (gen_cases.CASES_DIR / f"{name}.out.hex").read_text().splitlines()
    assert lines_in[-1] == gen_cases.IN_SENTINEL
    assert lines_out[-1] == gen_cases.OUT_SENTINEL
    for line in lines_in[:-1]:
        assert len(line) == 9 and line[0] in "01"
        int(line, 16)
    for line in lines_out[:-1]:
        assert len(line) == 12 and line[0] in "0123" and line[2] in "01"
        int(line, 16)


@pytest.mark.parametrize("folder", ["", gen_cases.REVISION_FOLDER])
def test_case_files_current(tmp_path, folder):
    gen_cases.write_all(tmp_path)
    written_folder = tmp_path / folder
    committed_folder = gen_cases.CASES_DIR / folder
    written = sorted(p.name for p in written_folder.iterdir())
    # eco/ holds the metal-only stage's RTL changes, current_density/ and crosstalk/ the small
    # layouts of those checks and write_side/ the write-side check's torn FIFO, which the generator
    # does not write
    committed = sorted(p.name for p in committed_folder.iterdir()
                       if folder or p.name not in ("eco", "current_density", "crosstalk", "write_side"))
    assert written == committed
    files = [name for name in written if (written_folder / name).is_file()]
    _, mismatch, errors = filecmp.cmpfiles(written_folder, committed_folder, files, shallow=False)
    assert not mismatch and not errors


# PACKETS AND STATUS BEATS

GOOD = rm.config_packet(4, 6, [3, 3, 3, 3], BASES)


@pytest.mark.parametrize("datas", [
    [GOOD[0].data & ~0xF00 | 5 << 8] + [b.data for b in GOOD[1:]],
    [GOOD[0].data & ~0xF00] + [b.data for b in GOOD[1:]],
    [GOOD[0].data & ~0xFF | 3] + [b.data for b in GOOD[1:]],
    [GOOD[0].data & ~0xFF | 5] + [b.data for b in GOOD[1:]],
    [b.data for b in GOOD[:8]],
    [b.data for b in GOOD] + [0],
], ids=["k5", "k0", "lanes3", "lanes5", "short", "long"])
def test_rejected_config(datas):
    block = rm.block_packet(rm.encode_block([[1, 2, 3]] * 4, 4, 6))
    output, decoder = rm.decode(GOOD + rm.packet(datas) + block)
    assert output == [rm.OutBeat(2, 0, 1, 0xF, 3), rm.OutBeat(2, 0, 1, 0xF, 4)]
    assert decoder.shadow is None


def test_ignored_bits_accepted():
    beats = rm.config_packet(4, 15, [3, 0, 1, 2], BASES, ignored=0xFFFFFFFF)
    beats += rm.block_packet(rm.encode_block([[1, 2, 3], [], [0], [3, 3]], 4, 15), 0xB0FFFFFF)
    output, _ = rm.decode(beats)
    assert all(b.tuser & rm.TUSER_STATUS == 0 for b in output)
    assert len(output) == 3


def test_bad_type_and_no_config():
    beats = rm.block_packet([1, 2, 3, 4]) + rm.packet([0xC1000000]) + rm.packet([0x00000000, 7])
    output, _ = rm.decode(beats)
    assert output == [rm.OutBeat(2, 0, 1, 0xF, 4), rm.OutBeat(2, 0, 1, 0xF, 2),
                      rm.OutBeat(2, 0, 1, 0xF, 2)]


def test_block_before_reconfiguration(decoded):
    output, decoder = decoded["reconfigure"]
    clean_output, _ = decoded["clean"]
    assert output == [rm.status_beat(rm.STATUS_NO_CONFIG)] + clean_output
    assert decoder.statuses == [(rm.STATUS_NO_CONFIG, 0)]


def test_underrun_sends_partial_beats_then_status():
    _, decoder = CASES["malformed"].decode()
    record = next(b for b in decoder.blocks if b.status)
    assert len(record.underrun_lanes) >= 2 and record.underrun_lanes[0] > 0

    # lane 0 starts high enough to take no word, lanes 1 and 3 need one in round 0
    beats = rm.config_packet(16, 6, [6, 3, 0, 7], BASES)
    beats += rm.block_packet([0xFFFF, 0x0001, 0x0001, 0x0000, 0x0000, 0x0000])
    output, decoder = rm.decode(beats)
    assert decoder.blocks[0].rounds == 1
    assert decoder.blocks[0].underrun_lanes == [1, 3]
    assert output == [rm.OutBeat(1, lane, 1, 0x1, ord("A")) for lane in (0, 1, 3)] + [
        rm.OutBeat(2, 1, 1, 0xF, 1 | 1 << 8)]


def test_underrun_in_initial_states():
    beats = rm.config_packet(4, 6, [2, 0, 2, 2], BASES) + rm.block_packet([1, 1])
    output, _ = rm.decode(beats)
    assert output == [rm.OutBeat(2, 3, 1, 0xF, 1 | 3 << 8)]

    beats = rm.config_packet(4, 6, [2, 0, 2, 2], BASES) + rm.block_packet([1, 1, 1, 0])
    output, _ = rm.decode(beats)
    assert output == [rm.OutBeat(2, 2, 1, 0xF, 1 | 2 << 8)]


def test_extra_words_discarded():
    segments = [[0, 1, 2, 3, 3], [1, 1], [2, 0, 0], [3]]
    plain, _, _ = run_block(segments, 4, 6)
    padded, decoder, _ = run_block(segments, 4, 6, extra_words=range(40))
    assert padded == plain
    assert decoder.blocks[0].words_in_packet - decoder.blocks[0].words_used >= 40


# LANE COUNTS AND LONG INTERVALS

@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_random_round_trip(lanes):
    rng = random.Random(100 + lanes)
    for _ in range(30):
        alphabet = rng.randrange(1, 17)
        log_interval = rng.choice([6, 6, 7, 8, 10])
        segments = random_block(rng, lanes, alphabet, 200)
        output, decoder, _ = run_block(segments, alphabet, log_interval)
        record = decoder.blocks[0]
        assert record.status == 0
        assert record.symbols == segments
        assert record.final_states == [rm.STATE_LOW if s else 0 for s in segments]
        assert output == expected_beats(segments, BASES)
        assert all(b.tid < lanes for b in output)


def test_config_length_follows_lanes():
    beats = rm.config_packet(4, 6, [1, 1, 1, 1], BASES)
    output, _ = rm.decode(beats, 5)
    assert output == [rm.OutBeat(2, 0, 1, 0xF, 3)]
    assert len(rm.config_packet(4, 6, [1] * 5, BASES)) == 10


@pytest.mark.parametrize("log_interval", [11, 15])
def test_long_interval_rebuild(log_interval):
    rng = random.Random(log_interval)
    rows = gen_cases.top_bin_rows(5, 0.999, 0.9)
    lane = [4] + gen_cases.markov(rng, rows, (1 << log_interval) + 300, previous=4)
    segments = [lane, lane[:50], [], [1, 2]]
    _, decoder, _ = run_block(segments, 5, log_interval)
    record = decoder.blocks[0]
    assert record.symbols == segments
    assert record.rebuilds and record.rebuilds[0].lane == 0


def test_garbage_stream_decodes_without_fault():
    rng = random.Random(7)
    for _ in range(50):
        lengths = [rng.randrange(40) for _ in range(4)]
        beats = rm.config_packet(rng.randrange(1, 17), 6, lengths, BASES)
        beats += rm.block_packet([rng.getrandbits(16) for _ in range(rng.randrange(60))])
        output, decoder = rm.decode(beats)
        assert (output and decoder.blocks) or not any(lengths)
        assert all(b.tlast for b in output if b.tuser & rm.TUSER_STATUS)
