import random

import pytest

import gen_cases
import rans_model as rm

BASE_CASES = {case.name: case for case in gen_cases.all_cases()}
CASES = {case.name: case for case in gen_cases.all_cases(revision=True)}
NEW_CASES = [name for name in CASES if name not in BASE_CASES]
BASES = gen_cases.symbol_map(gen_cases.BASES)
CLEAN_TRAILER = rm.trailer_beat(0, 0)


@pytest.fixture(scope="module")
def decoded():
    return {name: case.decode() for name, case in CASES.items()}


def block_beats(segments, alphabet=4, log_interval=6, checks=None, states=None, keep_words=None):
    beats = rm.config_packet(alphabet, log_interval, [len(s) for s in segments], BASES)
    words = rm.encode_block(segments, alphabet, log_interval, states)
    if keep_words is not None:
        words = words[:keep_words]
    if checks is None:
        checks = rm.check_words(segments, BASES)
    return beats + rm.block_packet(words, checks=checks)


def decode(beats, lanes=4):
    return rm.decode(beats, lanes, revision=True)


def random_segments(rng, lanes, alphabet=4, longest=60):
    rows = gen_cases.quality_rows(alphabet, 1.0, 3.0)
    lengths = [rng.choice([0, 1, 5, rng.randrange(1, longest)]) for _ in range(lanes)]
    return [gen_cases.markov(rng, rows, n) for n in lengths]


def non_empty(segments):
    return sum(1 << lane for lane, segment in enumerate(segments) if segment)


def config(lengths, alphabet=4, log_interval=6):
    return rm.Config(alphabet, log_interval, tuple(lengths), BASES)


# CRC-32C

def test_crc32c_check_value():
    assert rm.crc32c(b"123456789") == 0xE3069283


def test_crc32c_of_nothing():
    assert rm.crc32c(b"") == 0x00000000


# The CRC examples of the iSCSI protocol specification, appendix B.4
@pytest.mark.parametrize("data, crc", [
    (bytes(32), 0x8A9136AA),
    (b"\xff" * 32, 0x62A8AB43),
    (bytes(range(32)), 0x46DD794E),
    (bytes(range(31, -1, -1)), 0x113FDB5C),
], ids=["zeros", "ones", "incrementing", "decrementing"])
def test_crc32c_iscsi_vectors(data, crc):
    assert rm.crc32c(data) == crc


def test_crc32c_continues_over_a_split():
    data = b"123456789"
    for split in range(len(data) + 1):
        assert rm.crc32c(data[split:], rm.crc32c(data[:split])) == 0xE3069283


def test_check_words_cover_mapped_bytes():
    assert rm.check_words([[0, 1, 2, 3], [], [3]], BASES) == [
        rm.crc32c(b"ACGT"), 0, rm.crc32c(b"T")]


# TRAILER

@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_clean_block_adds_only_a_clean_trailer(lanes):
    rng = random.Random(200 + lanes)
    for _ in range(20):
        alphabet = rng.randrange(1, 17)
        segments = random_segments(rng, lanes, alphabet)
        lengths = [len(s) for s in segments]
        words = rm.encode_block(segments, alphabet, 6)
        base = rm.config_packet(alphabet, 6, lengths, BASES) + rm.block_packet(words)
        revised = rm.config_packet(alphabet, 6, lengths, BASES)
        revised += rm.block_packet(words, checks=rm.check_words(segments, BASES))
        base_output, _ = rm.decode(base, lanes)
        output, decoder = decode(revised, lanes)
        assert output == base_output + [CLEAN_TRAILER]
        assert decoder.blocks[0].crcs == rm.check_words(segments, BASES)


@pytest.mark.parametrize("flip", [0x00000001, 0x80000000])
@pytest.mark.parametrize("lane", range(4))
def test_wrong_check_word_sets_only_its_crc_bit(lane, flip):
    segments = [[0, 1, 2, 3, 3], [1, 1], [2, 0, 0], [3]]
    checks = rm.check_words(segments, BASES)
    checks[lane] ^= flip
    output, _ = decode(block_beats(segments, checks=checks))
    assert output[-1] == rm.trailer_beat(1 << lane, 0)
    assert output[-1] == rm.trailer_beat(1 << lane, 0)


def test_check_words_are_read_lane_0_first():
    segments = [[0, 1, 2], [3, 3, 1], [2], [1, 0]]
    checks = rm.check_words(segments, BASES)
    checks[0], checks[1] = checks[1], checks[0]
    output, _ = decode(block_beats(segments, checks=checks))
    assert output[-1] == rm.trailer_beat(0b0011, 0)


@pytest.mark.parametrize("state", [rm.STATE_LOW + 1, 0x00030000, 0xFFFFFFFF])
@pytest.mark.parametrize("lane", range(4))
def test_other_start_state_sets_only_its_end_bit(lane, state):
    rng = random.Random(lane)
    segments = [gen_cases.markov(rng, gen_cases.base_rows(4), n) for n in (20, 17, 25, 9)]
    states = [rm.STATE_LOW] * 4
    states[lane] = state
    output, decoder = decode(block_beats(segments, states=states))
    clean_output, _ = decode(block_beats(segments))
    record = decoder.blocks[0]
    assert record.symbols == segments
    assert record.final_states[lane] == state
    assert output == clean_output[:-1] + [rm.trailer_beat(0, 1 << lane)]
    assert output[-1] == rm.trailer_beat(0, 1 << lane)


def test_empty_lane_flags_only_a_check_word_other_than_zero():
    segments = [[0, 1, 2, 3, 3], [], [2, 0, 0], []]
    checks = rm.check_words(segments, BASES)
    checks[1] = 0x00000001
    output, _ = decode(block_beats(segments, checks=checks))
    assert output[-1] == rm.trailer_beat(0b0010, 0)

    # an empty lane has no state, so its encoder start never shows
    output, _ = decode(block_beats(segments, states=[rm.STATE_LOW, rm.STATE_LOW + 1] * 2))
    assert output[-1] == CLEAN_TRAILER


# UNDERRUN AND CUT PACKETS

def test_underrun_sets_both_bits_for_cut_lanes():
    # lane 0 takes no word in round 0 but has symbols left, lanes 1 and 3 lack theirs
    beats = rm.config_packet(16, 6, [6, 3, 0, 7], BASES)
    beats += rm.block_packet([0xFFFF, 0x0001, 0x0001, 0x0000, 0x0000, 0x0000], checks=[0] * 4)
    output, decoder = decode(beats)
    assert decoder.blocks[0].cut_lanes == [0, 1, 3]
    assert output == [rm.OutBeat(1, lane, 1, 0x1, ord("A")) for lane in (0, 1, 3)] + [
        rm.status_beat(rm.STATUS_UNDERRUN, 1), rm.trailer_beat(0b1011, 0b1011)]


@pytest.mark.parametrize("flip", [0, 0x00000010])
def test_underrun_keeps_the_checks_of_finished_lanes(flip):
    rng = random.Random(31)
    segments = [gen_cases.markov(rng, gen_cases.base_rows(4), n) for n in (4, 40, 40, 40)]
    words = rm.encode_block(segments, 4, 6)
    checks = rm.check_words(segments, BASES)
    checks[0] ^= flip
    output, decoder = decode(block_beats(segments, checks=checks, keep_words=len(words) - 6))
    record = decoder.blocks[0]
    assert record.status == rm.STATUS_UNDERRUN and record.rounds > 4
    assert record.cut_lanes == [1, 2, 3]
    assert output[-2:] == [rm.status_beat(rm.STATUS_UNDERRUN, record.underrun_lanes[0]),
                           rm.trailer_beat(0b1110 | int(flip != 0), 0b1110)]


def test_lane_lacking_its_last_word_is_cut():
    # A lane that ends at 2^16 takes no word on its last symbol, so only a stream from another
    # start state can end in a lane that lacks it. Its CRC bit is set although its CRC matches.
    rng = random.Random(5)
    states = [0xFFFFFFFF] + [rm.STATE_LOW] * 3
    for length in range(12, 40):
        segments = [gen_cases.markov(rng, gen_cases.base_rows(4), length), [], [], []]
        words = rm.encode_block(segments, 4, 6, states)
        if len(words) % 2:
            break
    _, decoder = decode(block_beats(segments, states=states))
    assert decoder.blocks[0].round_words[-1] == 1

    output, decoder = decode(block_beats(segments, states=states, keep_words=len(words) - 1))
    record = decoder.blocks[0]
    assert record.rounds == length and record.symbols[0] == segments[0]
    assert record.crcs[0] == rm.check_words(segments, BASES)[0]
    assert record.underrun_lanes == [0]
    assert output[-1] == rm.trailer_beat(0b0001, 0b0001)


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_packet_cut_in_its_check_words(lanes):
    segments = [[1, 2], [], [0, 0, 3]] + [[2]] * (lanes - 3)
    checks = rm.check_words(segments, BASES)
    for kept in range(lanes - 1):
        beats = rm.config_packet(4, 6, [len(s) for s in segments], BASES)
        beats += rm.packet([rm.TYPE_BLOCK << 24] + checks[:kept])
        output, decoder = decode(beats, lanes)
        mask = non_empty(segments)
        # status 1 names the lowest lane whose segment is not empty
        assert output == [rm.status_beat(rm.STATUS_UNDERRUN, 0), rm.trailer_beat(mask, mask)]
        assert decoder.blocks[0].rounds == 0


def test_packet_ending_on_its_last_check_word():
    output, _ = decode(block_beats([[], [], [], []]))
    assert output == [CLEAN_TRAILER]

    segments = [[], [1, 2, 3], [], [0, 1]]
    output, _ = decode(block_beats(segments, keep_words=0))
    assert output == [rm.status_beat(rm.STATUS_UNDERRUN, 1), rm.trailer_beat(0b1010, 0b1010)]


# PARSER RESET

def reset_block(segments, reset_rounds):
    words = rm.encode_block(segments, 4, 6)
    decoder = rm.Decoder(len(segments), revision=True)
    lengths = [len(s) for s in segments]
    decoder.block(config(lengths), words, rm.check_words(segments, BASES), reset_rounds)
    return decoder.output, decoder.blocks[0]


def test_parser_reset_in_mid_block():
    segments = [[0, 1, 2, 3, 0, 1], [1, 1], [], [3, 2, 1, 0, 3, 2, 1]]
    output, record = reset_block(segments, 5)
    assert record.cut_lanes == [0, 3]
    assert output[-4:] == [rm.OutBeat(0, 0, 1, 0x1, ord("A")), rm.OutBeat(0, 3, 1, 0x1, ord("T")),
                           rm.status_beat(rm.STATUS_PARSER_RESET),
                           rm.trailer_beat(0b1001, 0b1001)]


def test_parser_reset_at_block_start():
    segments = [[0, 1], [], [2], [3, 3, 3]]
    output, _ = reset_block(segments, 0)
    assert output == [rm.status_beat(rm.STATUS_PARSER_RESET), rm.trailer_beat(0b1101, 0b1101)]


def test_parser_reset_after_the_last_lane_ends_nothing():
    segments = [[0, 1, 2], [1], [], [3, 2, 1]]
    output, record = reset_block(segments, 3)
    clean_output, _ = decode(block_beats(segments))
    assert record.status == 0
    assert output == clean_output


def test_underrun_wins_over_parser_reset_in_one_round():
    beats = rm.config_packet(16, 6, [6, 3, 0, 7], BASES)
    words = [0xFFFF, 0x0001, 0x0001, 0x0000, 0x0000, 0x0000]
    decoder = rm.Decoder(4, revision=True)
    decoder.run(beats)
    decoder.block(decoder.shadow, words, [0] * 4, reset_rounds=1)
    assert decoder.output[-2:] == [rm.status_beat(rm.STATUS_UNDERRUN, 1),
                                   rm.trailer_beat(0b1011, 0b1011)]


# ORDER AND PACKETS THAT START NO BLOCK

def test_trailer_after_status_beat_and_before_next_packet():
    rng = random.Random(11)
    segments = [gen_cases.markov(rng, gen_cases.base_rows(4), n) for n in (9, 14, 6, 11)]
    words = rm.encode_block(segments, 4, 6)
    checks = rm.check_words(segments, BASES)
    beats = rm.config_packet(4, 6, [len(s) for s in segments], BASES)
    beats += rm.block_packet(words[:len(words) // 2], checks=checks)
    beats += rm.packet([0x5A000000])
    beats += rm.block_packet(words, checks=checks)
    output, _ = decode(beats)
    kinds = [beat.tuser for beat in output]
    status = kinds.index(rm.TUSER_STATUS)
    assert kinds[status + 1:status + 3] == [rm.TUSER_TRAILER, rm.TUSER_STATUS]
    assert output[status + 2] == rm.status_beat(rm.STATUS_BAD_TYPE)
    assert all(kind & rm.TUSER_STATUS == 0 for kind in kinds[:status])
    assert all(kind & rm.TUSER_STATUS == 0 for kind in kinds[status + 3:-1])
    assert output[-1] == CLEAN_TRAILER


def test_no_trailer_for_packets_that_start_no_block():
    good = rm.config_packet(4, 6, [3, 3, 3, 3], BASES)
    block = rm.block_packet([1, 2, 3, 4], checks=[0] * 4)
    beats = block + good + rm.packet([0xC1000000]) + rm.packet([good[0].data & ~0xF00])
    beats += block + rm.packet([0x00000000, 7])
    output, decoder = decode(beats)
    assert [beat.tdata for beat in output] == [4, 2, 3, 4, 2]
    assert not decoder.trailers and not decoder.blocks


# LANE COUNTS

@pytest.mark.parametrize("lanes", [3, 5])
def test_masks_at_three_and_five_lanes(lanes):
    rng = random.Random(300 + lanes)
    segments = [gen_cases.markov(rng, gen_cases.base_rows(4), 10 + lane) for lane in range(lanes)]
    every = (1 << lanes) - 1
    checks = [word ^ 0x00000002 for word in rm.check_words(segments, BASES)]
    states = [rm.STATE_LOW + 1] * lanes
    output, _ = decode(block_beats(segments, checks=checks, states=states), lanes)
    assert output[-1] == rm.trailer_beat(every, every)

    checks[lanes - 1] ^= 0x00000002
    output, _ = decode(block_beats(segments, checks=checks), lanes)
    assert output[-1] == rm.trailer_beat(every >> 1, 0)
    assert all(beat.tid < lanes for beat in output)


# CASES

@pytest.mark.parametrize("name", BASE_CASES)
def test_case_is_the_base_case_with_trailers(name, decoded):
    output, decoder = decoded[name]
    base_output, base_decoder = BASE_CASES[name].decode()
    assert [beat for beat in output if beat.tuser != rm.TUSER_TRAILER] == base_output
    assert len(decoder.trailers) == len(decoder.blocks) == len(base_decoder.blocks)
    assert decoder.figures()["rounds"] == base_decoder.figures()["rounds"]


@pytest.mark.parametrize("name", CASES)
def test_case_masks(name, decoded):
    _, decoder = decoded[name]
    for record, expected in zip(decoder.blocks, CASES[name].blocks, strict=True):
        masks = (record.crc_mask, record.end_mask)
        if expected.masks is not None:
            assert masks == expected.masks
        else:
            cut = sum(1 << lane for lane in record.cut_lanes)
            assert expected.truncated and masks == (cut, cut)


@pytest.mark.parametrize("name", NEW_CASES)
def test_faulty_block_followed_by_clean_one(name, decoded):
    _, decoder = decoded[name]
    assert decoder.trailers[-1] == (0, 0)
    for masks, after in zip(decoder.trailers, decoder.trailers[1:]):
        if any(masks):
            assert after == (0, 0)
    assert any(any(masks) for masks in decoder.trailers)


def test_new_case_coverage(decoded):
    def flagged(name):
        return [masks for masks in decoded[name][1].trailers if any(masks)]

    single = [1 << lane for lane in range(4)]
    assert all(crc in single and not end for crc, end in flagged("crc_mismatch"))
    assert any(not block.config.lengths[2] and block.crc_mask == 0b0100
               for block in decoded["crc_mismatch"][1].blocks)
    assert all(end in single and not crc for crc, end in flagged("end_state"))
    assert (0b0100, 0b0100) in flagged("both")
    assert any(crc and end and not crc & end for crc, end in flagged("both"))
    for name, lanes in (("every_lane", 4), ("every_lane.lanes3", 3), ("every_lane.lanes5", 5)):
        every = (1 << lanes) - 1
        assert {(every, 0), (0, every), (every, every)} <= set(flagged(name))

    blocks = decoded["underrun"][1].blocks
    mid = [b for b in blocks if b.status and b.rounds]
    assert mid and all(len(b.symbols[1]) == b.config.lengths[1] > 0 for b in mid)
    assert any(b.crc_mask & 0b0010 for b in mid) and any(not b.crc_mask & 0b0010 for b in mid)
    assert {len(b.checks) for b in blocks if b.status} == {0, 2, 4}


def test_workload_keeps_the_base_size(decoded):
    figures = decoded["workload"][1].figures()
    base = BASE_CASES["workload"].decode()[1].figures()
    assert figures["symbols"] == base["symbols"] == 3 * 4 * 1024
    assert figures["rebuilds"] == base["rebuilds"]


@pytest.mark.parametrize("name", CASES)
def test_case_file_format(name):
    folder = gen_cases.CASES_DIR / gen_cases.REVISION_FOLDER
    lines_in = (folder / f"{name}.in.hex").read_text().splitlines()
    lines_out = (folder / f"{name}.out.hex").read_text().splitlines()
    assert lines_in[-1] == gen_cases.IN_SENTINEL
    assert lines_out[-1] == gen_cases.OUT_SENTINEL
    for line in lines_in[:-1]:
        assert len(line) == 9 and line[0] in "01"
        int(line, 16)
    for line in lines_out[:-1]:
        assert len(line) == 12 and line[0] in "0123" and line[2] in "01"
        if line[0] == "3":
            assert line[1:4] == "01F" and line[8:12] == "0006"
        int(line, 16)
