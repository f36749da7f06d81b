#!/usr/bin/env python3
import argparse
import math
from dataclasses import dataclass, field
from pathlib import Path
import random

import rans_model as rm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
REVISION_FOLDER = "crc"
IN_SENTINEL = "F" * 9
OUT_SENTINEL = "F" * 12

# SYMBOL MAPS
BASES = b"ACGTN"
BASES_LOWER = b"acgtn"
QUALITY_BINS_16 = (2, 6, 10, 14, 17, 20, 23, 26, 28, 30, 32, 34, 36, 37, 38, 40)
QUALITY_BINS_3 = (2, 12, 37)
UNUSED_BYTE = ord(".")


def symbol_map(symbols):
    table = list(symbols)
    return tuple(table + [UNUSED_BYTE] * (rm.ALPHABET_MAX - len(table)))


def phred_map(bins):
    return symbol_map(33 + q for q in bins)


# SYMBOL SOURCES

def draw(rng, weights):
    pick = rng.random() * sum(weights)
    for s, w in enumerate(weights):
        pick -= w
        if pick < 0:
            return s
    return len(weights) - 1


def markov(rng, rows, length, previous=0):
    symbols = []
    for _ in range(length):
        previous = draw(rng, rows[previous])
        symbols.append(previous)
    return symbols


def base_rows(alphabet):
    """Bases with a homopolymer lift, CpG depletion and rare runs of N."""
    background = [0.29, 0.21, 0.21, 0.29, 0.01][:alphabet]
    rows = []
    for previous in range(alphabet):
        weights = list(background)
        if previous < 4:
            weights[previous] *= 1.6
        if previous == 1:
            weights[2] *= 0.25
        if previous == 4:
            weights[4] = 0.6
        rows.append(weights)
    return rows


def quality_rows(alphabet, spread, top_lift):
    """Binned qualities near the previous bin, skewed towards the top bin."""
    rows = []
    for previous in range(alphabet):
        weights = []
        for s in range(alphabet):
            prior = (s + 1) ** 2 * (top_lift if s == alphabet - 1 else 1)
            weights.append(prior * math.exp(-abs(s - previous) / spread))
        rows.append(weights)
    return rows


def top_bin_rows(alphabet, stay, back):
    """Long runs of the top bin, left for a few symbols to the bins just below it."""
    top = alphabet - 1
    rows = []
    for previous in range(alphabet):
        keep = stay if previous == top else back
        weights = [0.0] * alphabet
        weights[top] = keep
        for step, share in ((1, 0.6), (2, 0.3), (3, 0.1)):
            weights[max(0, top - step)] += (1 - keep) * share
        rows.append(weights)
    return rows


def constant_rows(alphabet):
    return [[1.0] + [0.0] * (alphabet - 1) for _ in range(alphabet)]


def alternating(context, followers, weights, pairs, rng):
    """Alternates the context with a drawn follower, so the context sees one symbol a pair."""
    symbols = []
    for _ in range(pairs):
        symbols += [context, followers[draw(rng, weights)]]
    return symbols


def exact_alternating(context, followers, counts, rng):
    pool = [s for s, c in zip(followers, counts) for _ in range(c)]
    rng.shuffle(pool)
    symbols = []
    for s in pool:
        symbols += [context, s]
    return symbols


def exact_returns(home, counts, rng):
    """Returns to home after each other symbol, so a home above 0 sees exactly the counts."""
    pool = [s for s, c in enumerate(counts) for _ in range(c)]
    rng.shuffle(pool)
    symbols = [home]
    for s in pool:
        symbols += [s] if s == home else [s, home]
    return symbols


# CASE BUILDER

@dataclass
class Expected:
    segments: list
    truncated: bool = False
    masks: tuple = None         # (CRC, end state) that the faults put in, None where not stated


@dataclass
class Case:
    name: str
    lanes: int
    revision: bool = False
    beats: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    config: dict = None

    def raw(self, datas):
        self.beats += rm.packet(datas)

    def configure(self, alphabet, log_interval, segments_or_lengths, symbols, ignored=0):
        lengths = [x if isinstance(x, int) else len(x) for x in segments_or_lengths]
        self.beats += rm.config_packet(alphabet, log_interval, lengths, symbols, ignored=ignored)
        self.config = dict(alphabet=alphabet, log_interval=log_interval, lengths=lengths,
                           symbols=symbols)

    def block(self, segments, extra_words=(), keep_words=None, header=rm.TYPE_BLOCK << 24,
              check_xor=None, states=None, keep_checks=None, cut=None):
        """check_xor flips bits of some lanes' check words, states starts some lanes' encoders
        away from 2^16, keep_checks ends the packet after that many check words, and cut names
        the lanes that a truncation by keep_words leaves unfinished."""
        assert [len(s) for s in segments] == self.config["lengths"]
        initial = [rm.STATE_LOW] * self.lanes
        for lane, state in (states or {}).items():
            initial[lane] = state
        words = rm.encode_block(segments, self.config["alphabet"], self.config["log_interval"],
                                initial)
        truncated = keep_words is not None or keep_checks is not None
        if keep_words is not None:
            words = words[:keep_words]

        checks = []
        masks = None
        if self.revision:
            checks = rm.check_words(segments, self.config["symbols"])
            crc_mask = end_mask = 0
            for lane, flip in (check_xor or {}).items():
                assert flip
                checks[lane] ^= flip
                crc_mask |= 1 << lane
            for lane, state in enumerate(initial):
                if segments[lane] and state != rm.STATE_LOW:
                    end_mask |= 1 << lane
            if keep_checks is not None:
                checks = checks[:keep_checks]
                words = []
                cut = [lane for lane, segment in enumerate(segments) if segment]
            if cut is not None or not truncated:
                for lane in cut or ():
                    crc_mask |= 1 << lane
                    end_mask |= 1 << lane
                masks = (crc_mask, end_mask)
        self.beats += rm.block_packet(list(words) + list(extra_words), header, checks)
        self.blocks.append(Expected(segments, truncated, masks))

    def stream_block(self, segments, words, cut):
        """A block packet that carries words as they are, not an encoder's stream, and runs out
        with the lanes in cut unfinished."""
        checks = rm.check_words(segments, self.config["symbols"]) if self.revision else []
        self.beats += rm.block_packet(words, checks=checks)
        mask = sum(1 << lane for lane in cut)
        self.blocks.append(Expected(segments, True, (mask, mask) if self.revision else None))

    def decode(self):
        return rm.decode(self.beats, self.lanes, self.revision)


def lane_lengths(base, lanes, rng, spread=0.3):
    return [max(1, int(base * (1 + spread * (2 * rng.random() - 1)))) for _ in range(lanes)]


# CASES

def workload(revision=False):
    case = Case("workload", 4, revision)
    alphabet = 16
    lasts = [[0, 5, 15, 9], [3, 0, 12, 7], [14, 1, 0, 2]]
    case.configure(alphabet, 10, [1024] * 4, phred_map(QUALITY_BINS_16))

    # one context per lane, so each lane rebuilds on its last symbol
    for block_lasts in lasts:
        segments = [[0] * 1023 + [last] for last in block_lasts]
        case.block(segments)
    return case


def alphabets(lanes=4, seed=2001, revision=False):
    case = Case("alphabets" if lanes == 4 else f"alphabets.lanes{lanes}", lanes, revision)
    rng = random.Random(seed)
    plans = [
        (1, 6, constant_rows(1), 52, symbol_map(b"N")),
        (3, 6, quality_rows(3, 0.8, 3.0), 90, phred_map(QUALITY_BINS_3)),
        (4, 7, base_rows(4), 95, symbol_map(BASES_LOWER[:4])),
        (5, 10, base_rows(5), 70, symbol_map(BASES)),
        (16, 15, quality_rows(16, 1.5, 4.0), 80, phred_map(QUALITY_BINS_16)),
    ]
    for alphabet, log_interval, rows, length, symbols in plans:
        lengths = lane_lengths(length, lanes, rng)
        if alphabet == 1:
            lengths[0] = 70     # context 0 reaches 64 once with a single symbol
        segments = [markov(rng, rows, n) for n in lengths]
        case.configure(alphabet, log_interval, segments, symbols)
        case.block(segments)
    return case


def segments_case(revision=False):
    case = Case("segments", 4, revision)
    rng = random.Random(3001)
    bases = base_rows(4)

    # unequal, with lengths 0 and 1
    segments = [markov(rng, bases, n) for n in (37, 0, 1, 25)]
    case.configure(4, 6, segments, symbol_map(BASES))
    case.block(segments)

    # all empty, with and without stream beats
    case.configure(4, 6, [0, 0, 0, 0], symbol_map(BASES))
    case.block([[], [], [], []])
    case.block([[], [], [], []], extra_words=[0x1234, 0xABCD, 0x0F0F])

    # one active lane, then lanes 1 and 3
    for lengths in ((0, 0, 0, 5), (0, 12, 0, 30)):
        segments = [markov(rng, bases, n) for n in lengths]
        case.configure(4, 7, segments, symbol_map(BASES))
        case.block(segments)

    # short lengths around a beat boundary
    segments = [markov(rng, bases, n) for n in (1, 1, 1, 1)]
    case.configure(4, 6, segments, symbol_map(BASES_LOWER))
    case.block(segments)
    segments = [markov(rng, quality_rows(16, 1.5, 4.0), n) for n in (8, 9, 4, 3)]
    case.configure(16, 6, segments, phred_map(QUALITY_BINS_16))
    case.block(segments)

    # long runs of the top bin after a rebuild, so the last rounds take no word
    rows = top_bin_rows(3, 0.95, 0.7)
    segments = [markov(rng, rows, n, previous=2) for n in (110, 3, 0, 96)]
    case.configure(3, 6, segments, phred_map(QUALITY_BINS_3))
    case.block(segments)
    return case


def intervals(revision=False):
    case = Case("intervals", 4, revision)
    rng = random.Random(4001)
    quality = quality_rows(16, 1.5, 4.0)

    # interval 64: the tie A=31, B=31, C=2 in lane 0, and lanes 0 to 2 rebuilding in one round
    patterns = [(7, (2, 5, 9)), (3, (1, 4, 11, 15)), (12, (0, 13, 14, 15))]
    lanes = [
        exact_alternating(*patterns[0], (31, 31, 2), rng),
        alternating(*patterns[1], (5, 2, 1, 8), 64, rng),
        alternating(*patterns[2], (1, 3, 6, 9), 64, rng),
        markov(rng, quality, 150),
    ]

    # revisit each rebuilt context, so a wrong table changes the stream
    for lane, (context, followers), tail in zip(lanes, patterns, (22, 35, 9)):
        lane += alternating(context, followers, (3, 3, 1, 1)[:len(followers)], 12, rng)
        lane += markov(rng, quality, tail, previous=lane[-1])
    case.configure(16, 6, lanes, phred_map(QUALITY_BINS_16))
    case.block(lanes)

    # interval 64 on eight bins, rebuilding often
    segments = [markov(rng, top_bin_rows(8, 0.9, 0.6), n) for n in lane_lengths(200, 4, rng, 0.1)]
    case.configure(8, 6, segments, phred_map(QUALITY_BINS_16[::2]))
    case.block(segments)

    # interval 1024: lane 0 fills its top context with symbols to spare after the rebuild
    top = top_bin_rows(16, 0.97, 0.7)
    lengths = (1090, 320, 700, 1000)
    segments = [markov(rng, top, n, previous=15) for n in lengths]
    case.configure(16, 10, segments, phred_map(QUALITY_BINS_16))
    case.block(segments)

    # interval 2048: the top bin of lane 0 sees 9, 25 and 2014, which shift to 4 + 12 + 1007
    top = top_bin_rows(3, 0.95, 0.7)
    lane = exact_returns(2, (9, 25, 2014), rng)
    lane += markov(rng, top, 20, previous=2)
    segments = [lane] + [markov(rng, top, n, previous=2) for n in lane_lengths(100, 3, rng)]
    case.configure(3, 11, segments, phred_map(QUALITY_BINS_3))
    case.block(segments)

    # interval 1024 with small rebuilt frequencies in every lane, so that many four-slot groups hold
    # two symbols. The pinned counts give cum[1] = 22 and cum[2] = 26 in lane 0, and cum[3] = 153
    # and cum[4] = 158 in lane 1.
    homes = (15, 12, 9, 6)
    pins = ({0: 22, 1: 4, 2: 4}, {0: 9, 1: 6, 2: 138, 3: 5, 4: 4}, {}, {1: 5, 2: 7})
    lanes = []
    for home, pinned in zip(homes, pins):
        counts = [pinned.get(s, rng.randrange(10)) for s in range(rm.ALPHABET_MAX)]
        counts[home] = 0
        counts[home] = (1 << 10) - sum(counts)
        followers = [s for s in range(rm.ALPHABET_MAX) if s != home]
        lane = exact_returns(home, counts, rng)
        lane += exact_alternating(home, followers, [10] * len(followers), rng)
        lanes.append(lane)
    case.configure(16, 10, lanes, phred_map(QUALITY_BINS_16))
    case.block(lanes)
    return case


def malformed(revision=False):
    case = Case("malformed", 4, revision)
    rng = random.Random(5001)
    bases = base_rows(4)
    quality = quality_rows(16, 1.5, 4.0)
    junk = 0xA5A5A5A5

    def good_block(alphabet=4, rows=bases, symbols=symbol_map(BASES), length=30):
        segments = [markov(rng, rows, n) for n in lane_lengths(length, 4, rng)]
        case.configure(alphabet, 6, segments, symbols, ignored=junk)
        case.block(segments, header=rm.TYPE_BLOCK << 24 | 0x00F1E2)

    # block before any configuration
    case.raw([rm.TYPE_BLOCK << 24] + [rng.getrandbits(32) for _ in range(6)])
    good_block()

    # unknown types, including near misses of both known ones
    case.raw([0x5A << 24, 0x12345678, 0x9ABCDEF0])
    case.block([markov(rng, bases, n) for n in case.config["lengths"]])
    case.raw([0xC1 << 24 | 0x030A04])
    case.raw([0xB1 << 24, 0xDEADBEEF])
    case.block([markov(rng, bases, n) for n in case.config["lengths"]])

    # each configuration rejection, then a block with no configuration
    full = rm.config_packet(4, 6, [4, 4, 4, 4], symbol_map(BASES))
    header = full[0].data & ~0xF00
    rejections = [
        [header | 5 << 8] + [b.data for b in full[1:]],
        [header | 0 << 8] + [b.data for b in full[1:]],
        [full[0].data & ~0xFF | 3] + [b.data for b in full[1:]],
        [full[0].data & ~0xFF | 5] + [b.data for b in full[1:]],
        [b.data for b in full[:5]],
        [b.data for b in full] + [0x00000010, 0x00000020],
    ]
    for datas in rejections:
        case.raw(datas)
        good_block()
    case.raw(rejections[0])
    case.raw([rm.TYPE_BLOCK << 24, 0x00010001, 0x00010001])
    good_block(16, quality, phred_map(QUALITY_BINS_16))

    # truncated block, cut where two lanes above lane 0 run out in one round
    rows = quality_rows(3, 0.8, 3.0)
    keep = None
    while keep is None:
        segments = [markov(rng, rows, n) for n in (121, 118, 125, 123)]
        words = rm.encode_block(segments, 3, 6)
        keep = underrun_cut(words, segments)
    case.configure(3, 6, segments, phred_map(QUALITY_BINS_3))
    case.block(segments, keep_words=keep)
    case.block([markov(rng, rows, n) for n in case.config["lengths"]])

    # truncated in the initial states, where lanes 2 and 3 lack their low halves
    case.block([markov(rng, rows, n) for n in case.config["lengths"]], keep_words=5)
    case.block([markov(rng, rows, n) for n in case.config["lengths"]])

    # 40 words that no lane uses
    segments = [markov(rng, bases, n) for n in lane_lengths(30, 4, rng)]
    case.configure(4, 7, segments, symbol_map(BASES))
    case.block(segments, extra_words=[rng.getrandbits(16) for _ in range(40)])
    case.block([markov(rng, bases, n) for n in case.config["lengths"]])
    return case


def underrun_cut(words, segments):
    """Longest cut that leaves lanes mid-beat and has two lanes above lane 0 run out together."""
    config = rm.Config(3, 6, tuple(len(s) for s in segments), phred_map(QUALITY_BINS_3))
    for keep in reversed(range(len(words))):
        decoder = rm.Decoder(4)
        decoder.block(config, list(words[:keep]) + [0] * (keep % 2))
        lacking = decoder.blocks[0].underrun_lanes
        if len(lacking) < 2 or lacking[0] == 0:
            continue
        partial = [b for b in decoder.output if b.tkeep != 0xF]
        if len(partial) >= 2:
            return keep
    return None


def clean(lanes=4, seed=6001, revision=False):
    case = Case("clean" if lanes == 4 else f"clean.lanes{lanes}", lanes, revision)
    rng = random.Random(seed)
    segments = [markov(rng, base_rows(4), n) for n in lane_lengths(24, lanes, rng)]
    case.configure(4, 6, segments, symbol_map(BASES))
    case.block(segments)
    return case


def fifo_full(revision=False):
    """A block of one symbol, whose packet is only its header and initial states, then a
    configuration and a block of quality bins long enough to fill the input FIFO behind it."""
    case = Case("fifo_full", 4, revision)
    rng = random.Random(7001)
    case.configure(1, 10, [256] * 4, symbol_map(b"N"))
    case.block([[0] * 256] * 4)

    segments = [markov(rng, quality_rows(16, 1.5, 4.0), n) for n in lane_lengths(40, 4, rng)]
    case.configure(16, 6, segments, phred_map(QUALITY_BINS_16))
    case.block(segments)
    return case


def reconfigure(revision=False):
    """The clean block with no configuration ahead of it, then the whole clean case."""
    case = clean(revision=revision)
    case.name = "reconfigure"
    block_start = 1 + case.lanes + rm.MAP_BEATS
    case.beats = case.beats[block_start:] + case.beats
    return case


# CUT BLOCKS

def model_config(case):
    return rm.Config(case.config["alphabet"], case.config["log_interval"],
                     tuple(case.config["lengths"]), case.config["symbols"])


def round_cut_at(case, segments, last_round):
    """Longest even cut that runs out in last_round, where only lanes that go on past it lack a
    word, or None."""
    words = rm.encode_block(segments, case.config["alphabet"], case.config["log_interval"])
    going_on = {lane for lane, segment in enumerate(segments) if len(segment) > last_round}
    for keep in range(len(words) - len(words) % 2, -1, -2):
        decoder = rm.Decoder(case.lanes)
        decoder.block(model_config(case), words[:keep])
        record = decoder.blocks[0]
        if record.rounds == last_round and set(record.underrun_lanes) <= going_on:
            return keep
    return None


def cut_order(lanes=4, revision=False):
    """A block that runs out in a round in which some lanes end, so their last beats come out
    ahead of the cut lanes' partial beats."""
    case = Case("cut_order" if lanes == 4 else f"cut_order.lanes{lanes}", lanes, revision)
    rng = random.Random(9000 + lanes)
    lengths, last_round = {4: ((18, 13, 13, 17), 13), 5: ((23, 7, 17, 24, 7), 7)}[lanes]

    # With 4 or 16 symbols each symbol costs a whole number of bits, so a lane takes its words in
    # rounds fixed by its length and no cut falls in last_round. With 14 one does.
    rows = quality_rows(14, 1.5, 4.0)
    case.configure(14, 6, lengths, phred_map(QUALITY_BINS_16[:14]))
    keep = None
    while keep is None:
        segments = [markov(rng, rows, n) for n in lengths]
        keep = round_cut_at(case, segments, last_round)
    cut = [lane for lane, n in enumerate(lengths) if n > last_round]
    case.block(segments, keep_words=keep, cut=cut)
    case.block([markov(rng, rows, n) for n in lengths])
    return case


def stall_rounds(case, segments, words_in):
    """Rounds that run when only words_in stream words have arrived: a round starts while the
    words not yet taken number LANES or more."""
    decoder = rm.Decoder(case.lanes)
    decoder.block(model_config(case), rm.encode_block(segments, case.config["alphabet"],
                                                      case.config["log_interval"]))
    taken = 2 * sum(1 for segment in segments if segment)
    rounds = 0
    for words in decoder.blocks[0].round_words:
        if words_in - taken < case.lanes:
            break
        taken += words
        rounds += 1
    return rounds


def cut_reset(lanes=4, revision=False):
    """A whole block whose even lanes end in one round while the odd lanes go on. The bench holds
    the input back so that the rounds stop in front of that round, sends one more beat and cuts
    the block with a parser reset."""
    case = Case("cut_reset" if lanes == 4 else f"cut_reset.lanes{lanes}", lanes, revision)
    rng = random.Random(9100 + lanes)
    lengths = [13 if lane % 2 == 0 else 28 - 4 * (lane // 2) for lane in range(lanes)]
    last_round = 13
    rows = quality_rows(14, 1.5, 4.0)
    case.configure(14, 6, lengths, phred_map(QUALITY_BINS_16[:14]))

    # The rounds must stop right in front of the ending round when the input stops at a beat. The
    # block's last word lets every round run, so only the beats before it count.
    while True:
        segments = [markov(rng, rows, n) for n in lengths]
        total = len(rm.encode_block(segments, case.config["alphabet"], case.config["log_interval"]))
        stops = {stall_rounds(case, segments, 2 * beats) for beats in range((total + 1) // 2)}
        if last_round - 1 in stops:
            break
    case.block(segments)
    return case


# REVISION CASES

def revision_case(name, lanes, seed, alphabet, log_interval, lengths, symbols, rows):
    """Returns the case and a source of blocks on one configuration, so blocks run back to back."""
    case = Case(name, lanes, True)
    rng = random.Random(seed)
    case.configure(alphabet, log_interval, lengths, symbols)

    def segments():
        return [markov(rng, rows, n) for n in case.config["lengths"]]
    return case, segments


def crc_mismatch():
    case, segments = revision_case("crc_mismatch", 4, 8001, 4, 6, (30, 27, 33, 25),
                                   symbol_map(BASES), base_rows(4))

    # bit 0 of lane 1, bit 31 of lane 3, every bit of lane 0
    for flips in ({1: 0x00000001}, {3: 0x80000000}, {0: 0xFFFFFFFF}):
        case.block(segments(), check_xor=flips)
        case.block(segments())

    # an empty lane with a check word other than 0
    case.configure(4, 6, (30, 27, 0, 25), symbol_map(BASES))
    case.block(segments(), check_xor={2: 0x00000100})
    case.block(segments())
    return case


def end_state():
    case, segments = revision_case("end_state", 4, 8002, 16, 6, (40, 36, 44, 38),
                                   phred_map(QUALITY_BINS_16), quality_rows(16, 1.5, 4.0))

    # Each start state decodes the same symbols. 0x00030000 and 0xFFFFFFFF differ from 2^16 only
    # outside the low half, so a compare of the low 16 bits alone misses them.
    for lane, state in ((2, rm.STATE_LOW + 1), (0, 0x00030000), (3, 0xFFFFFFFF)):
        case.block(segments(), states={lane: state})
        case.block(segments())
    return case


def both_faults():
    case, segments = revision_case("both", 4, 8003, 5, 7, (33, 29, 35, 31),
                                   symbol_map(BASES), base_rows(5))

    # both faults in lane 2, then a CRC fault in lane 0 with an end-state fault in lane 3
    case.block(segments(), check_xor={2: 0x00010000}, states={2: rm.STATE_LOW + 1})
    case.block(segments())
    case.block(segments(), check_xor={0: 0x00800000}, states={3: 0x00020000})
    case.block(segments())
    return case


def every_lane(lanes=4, seed=8004):
    name = "every_lane" if lanes == 4 else f"every_lane.lanes{lanes}"
    rng = random.Random(seed)
    case, segments = revision_case(name, lanes, seed, 4, 6, lane_lengths(28, lanes, rng),
                                   symbol_map(BASES), base_rows(4))
    every = range(lanes)

    # CRC in every lane, end state in every lane, then half of the lanes each
    case.block(segments(), check_xor={lane: 1 << (7 * lane) for lane in every})
    case.block(segments())
    case.block(segments(), states={lane: rm.STATE_LOW + 1 + lane for lane in every})
    case.block(segments())
    case.block(segments(), check_xor={lane: 0x10 for lane in every if lane % 2},
               states={lane: 0x00020000 for lane in every if not lane % 2})
    case.block(segments())
    case.block(segments(), check_xor={lane: 0x5A5A5A5A for lane in every},
               states={lane: 0x00010100 for lane in every})
    case.block(segments())
    return case


def round_cut(case, segments, start):
    """Cut that runs out in the first round from start that takes a word. Returns the words
    kept and the lanes left unfinished."""
    config = rm.Config(case.config["alphabet"], case.config["log_interval"],
                       tuple(case.config["lengths"]), case.config["symbols"])
    decoder = rm.Decoder(case.lanes)
    decoder.block(config, rm.encode_block(segments, config.alphabet, config.log_interval))
    taken = decoder.blocks[0].round_words
    active = sum(1 for segment in segments if segment)

    # An odd cut is padded with a word that the first lane in need then takes, so it needs a
    # round in which two lanes take a word.
    for last in range(start, len(taken)):
        keep = 2 * active + sum(taken[:last])
        if taken[last] > keep % 2:
            break
    assert all(len(segment) != last + 1 for segment in segments)
    return keep, [lane for lane, segment in enumerate(segments) if len(segment) > last + 1]


def underrun():
    case, segments = revision_case("underrun", 4, 8005, 4, 6, (60, 14, 0, 100),
                                   symbol_map(BASES), base_rows(4))

    # mid-segment after lane 1 has finished, clean and then with lane 1's check word wrong
    for flips in (None, {1: 0x00000004}):
        block = segments()
        keep, cut = round_cut(case, block, 40)
        assert cut == [0, 3]
        case.block(block, keep_words=keep, cut=cut, check_xor=flips)
        case.block(segments())

    # within the check words, and after the last check word with no stream word
    case.configure(4, 6, (20, 0, 18, 22), symbol_map(BASES))
    for kept in (0, 2):
        case.block(segments(), keep_checks=kept)
        case.block(segments())
    case.block(segments(), keep_words=0, cut=[0, 2, 3])
    case.block(segments())
    return case


def last_word():
    """Lanes held at x = 0 by words of 0, so that each takes a word in every round. One lane takes
    the word 1 in round 10, and in round 11, its last, lacks a word. Its CRC matches and the state
    it would reach with a word of 0 is 2^16, so only the cut sets its bits."""
    case = Case("last_word", 4, True)
    rng = random.Random(8006)
    rounds = 10
    for lengths, marked in (((0, 0, rounds + 1, 0), 2), ((20, rounds + 1, 20, 20), 1)):
        case.configure(4, 6, lengths, symbol_map(BASES))
        active = [lane for lane, n in enumerate(lengths) if n]
        words = [0] * (2 * len(active))
        for round_index in range(1, rounds + 1):
            words += [int(round_index == rounds and lane == marked) for lane in active]
        # An odd count would bring a pad word, which the marked lane would take
        assert len(words) % 2 == 0
        case.stream_block([[0] * n for n in lengths], words, active)
        case.block([markov(rng, base_rows(4), n) for n in lengths])
    return case


def all_cases(revision=False):
    cases = [
        workload(revision),
        alphabets(revision=revision),
        segments_case(revision),
        intervals(revision),
        malformed(revision),
        clean(revision=revision),
        reconfigure(revision),
        clean(3, 6003, revision),
        clean(5, 6005, revision),
        alphabets(3, 2003, revision),
        alphabets(5, 2005, revision),
        cut_order(revision=revision),
        cut_order(5, revision),
        cut_reset(revision=revision),
        cut_reset(5, revision),
        fifo_full(revision),
    ]
    if revision:
        cases += [
            crc_mismatch(),
            end_state(),
            both_faults(),
            every_lane(),
            every_lane(3, 8103),
            every_lane(5, 8105),
            underrun(),
            last_word(),
        ]
    return cases


# FILES

def in_lines(beats):
    return [f"{b.tlast:1X}{b.data:08X}" for b in beats] + [IN_SENTINEL]


def out_lines(beats):
    lines = [f"{b.tuser:1X}{b.tid:1X}{b.tlast:1X}{b.tkeep:1X}{b.tdata:08X}" for b in beats]
    return lines + [OUT_SENTINEL]


README_HEAD = """\
Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from fixed seeds, together with
the expected output of the reference model. They must not be edited by hand. To regenerate them
after a change to the model or the generator, run this from the repository root::

    python3 model/gen_cases.py

Each case ``NAME`` has ``NAME.in.hex`` (one input beat a line) and ``NAME.out.hex`` (one expected
output beat a line), in the formats given in section Case files of the Mianus-RANS verification
plan. Files for three and five lanes carry ``lanes3`` or ``lanes5`` in their name. The
``backpressure`` run reuses the ``intervals`` case, because backpressure changes only the timing
of the streams and never the beats. The ``reconfigure`` case is the ``clean`` block sent before
any configuration, followed by the whole ``clean`` case. The ``parser_reset`` run sends it after a
configuration packet cut by a parser reset. The model tests fail when the files here differ from
what the generator writes. The folder ``crc/`` holds the format revision's cases, from the same
generator. The folder ``eco/`` is written by hand and holds the RTL changes that test the
metal-only ECO stage, one patch each with its purpose on the first line. The folder
``current_density/`` is written by hand too: a small layout of one VDD and one VSS strap pair and a
clock net, with the analysis's files for a case within the limits (``within/``) and one over them
(``over/``), and a configuration whose VSS feed point lies off its strap (``dead_feed.toml``).
The folder ``crosstalk/`` is written by hand as well: a small layout of a weak driver's data net,
a reset net and a strong neighbour (``layout.def``), its constraints (``case.sdc``, and
``case_apart.sdc`` with the toggle input late in a shorter cycle) and the description of its
parasitics (``nets.toml``), from which ``scripts/crosstalk_cases.py`` writes their SPEF.

The ``cut_order`` case holds a block that runs out in a round in which some lanes end and the
others are cut, then a whole block on the same configuration. At four lanes the segments are 18,
13, 13 and 17 symbols long, and the stream runs out in round 13, where lane 3 lacks a word. At five
lanes (``cut_order.lanes5``) they are 23, 7, 17, 24 and 7 symbols long, and the stream runs out in
round 7. The ``cut_reset`` case is one whole block whose even lanes end in round 13 while the odd
lanes go on. When the input stops at one of its beats, the rounds stop right in front of round 13,
and the ``cut_order`` run cuts the block there with a parser reset.

The ``fifo_full`` case fills the input FIFO behind a running block. Its first block has an
alphabet of one symbol, so its packet holds only the header and the initial states and is read to
tlast at once, while each lane still has 256 symbols to decode. With ``m_axis_tready`` held low,
that block cannot end, so the core reads none of the 31 beats that follow (35 in the revision), a
configuration packet and a block of quality bins. The ``backpressure`` run offers them at full
rate and expects exactly 16 to go in.

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - input beats
     - output beats
     - blocks
     - rounds
     - rebuilds
     - status beats
"""


REVISION_README_HEAD = """\
Format revision test cases
==========================

These cases are in the format of the revision given in section Format revision of the
Mianus-RANS specification: every block packet carries ``LANES`` check words after its header, and
every block that starts ends with a trailer beat. ``model/gen_cases.py`` generates them from fixed
seeds together with the base cases in the folder above, and they must not be edited by hand. The
file formats are those of the base cases.

A case with a base case's name holds the same packets as that case, with the check words added,
so its expected beats are the base case's beats with a trailer after each block that starts. The
``workload`` case keeps the base's size, so its throughput figure compares with the base's. The
other cases are new. Each block with a fault is followed by a clean block on the same
configuration, and the blocks run back to back:

- ``crc_mismatch``: one wrong check word (bit 0 of lane 1, bit 31 of lane 3, every bit of lane
  0), and an empty lane 2 whose check word is not 0.
- ``end_state``: one lane's encoder started at ``2^16 + 1`` (lane 2), ``0x00030000`` (lane 0)
  or ``0xFFFFFFFF`` (lane 3), so only that lane's end-state bit is set.
- ``both``: both faults in lane 2, then a CRC fault in lane 0 with an end-state fault in lane 3.
- ``every_lane``: a CRC fault in every lane, an end-state fault in every lane, CRC faults in the
  odd lanes with end-state faults in the even lanes, and both faults in every lane. The
  ``lanes3`` and ``lanes5`` files hold the same at three and five lanes.
- ``underrun``: an underrun in round 45 that lane 3 names, with lane 0 cut, lane 1 finished
  and lane 2 empty, once with lane 1's check word right and once wrong. Then packets that end on
  the header and on the second check word, and one that ends on the last check word with no
  stream word.
- ``last_word``: lanes held at a state of 0 by stream words of 0, so that each takes a word in
  every round. One lane takes the word 1 in round 10, where the packet ends, so in round 11 it
  lacks the word for its last symbol. Its CRC matches its check word, and a word of 0 would bring
  its state to 2^16, so only the rule for a cut lane sets its bits. The lane is active alone
  (lane 2) and then among four (lane 1).

.. list-table::
   :header-rows: 1

   * - case
     - lanes
     - input beats
     - output beats
     - blocks
     - rounds
     - rebuilds
     - status beats
     - trailer beats
     - trailers with a bit set
"""


def write(cases, folder, head=README_HEAD, trailers=False):
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for case in cases:
        output, decoder = case.decode()
        (folder / f"{case.name}.in.hex").write_text("\n".join(in_lines(case.beats)) + "\n")
        (folder / f"{case.name}.out.hex").write_text("\n".join(out_lines(output)) + "\n")
        figures = decoder.figures()
        cells = [case.name, case.lanes, len(case.beats), len(output), figures["blocks"],
                 figures["rounds"], figures["rebuilds"], figures["status_beats"]]
        if trailers:
            cells += [figures["trailer_beats"], figures["flagged_trailers"]]
        rows.append("   * - " + "\n     - ".join(str(c) for c in cells))
    (folder / "README.rst").write_text(head + "\n".join(rows) + "\n")


def write_all(folder):
    write(all_cases(), folder)
    write(all_cases(revision=True), folder / REVISION_FOLDER, REVISION_README_HEAD, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    write_all(args.out)


if __name__ == "__main__":
    main()
