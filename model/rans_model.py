from dataclasses import dataclass, field
from typing import NamedTuple

# CODING CONSTANTS
PROB_BITS = 10
PROB_SCALE = 1 << PROB_BITS
WORD_BITS = 16
WORD_MASK = (1 << WORD_BITS) - 1
STATE_LOW = 1 << WORD_BITS
ALPHABET_MAX = 16
MIN_FREQ = 4
LOG_INTERVAL_MIN = 6
LOG_INTERVAL_MAX = 15
LANES_MIN = 3
LANES_MAX = 5
LENGTH_MASK = (1 << 24) - 1
MAP_BEATS = 4

# PACKET TYPES
TYPE_CONFIG = 0xC0
TYPE_BLOCK = 0xB0

# STATUS CODES
STATUS_UNDERRUN = 1
STATUS_BAD_TYPE = 2
STATUS_BAD_CONFIG = 3
STATUS_NO_CONFIG = 4
STATUS_PARSER_RESET = 5

# TUSER BITS
TUSER_FIRST = 1
TUSER_STATUS = 2
TUSER_TRAILER = TUSER_FIRST | TUSER_STATUS
TRAILER_CODE = 6

# CRC-32C, REFLECTED
CRC_POLY_REFLECTED = 0x82F63B78
CRC_XOR = 0xFFFFFFFF        # initial value and final XOR


class InBeat(NamedTuple):
    tlast: int
    data: int


class OutBeat(NamedTuple):
    tuser: int
    tid: int
    tlast: int
    tkeep: int
    tdata: int


@dataclass(frozen=True)
class Config:
    alphabet: int
    log_interval: int
    lengths: tuple
    symbol_map: tuple       # output byte of each of the 16 symbols


@dataclass
class RebuildEvent:
    block: int
    round: int
    lane: int
    context: int
    counts: list
    freqs: list


@dataclass
class BlockRecord:
    index: int
    config: Config
    words_in_packet: int
    words_used: int = 0
    rounds: int = 0
    round_words: list = field(default_factory=list)
    rebuilds: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    final_states: list = field(default_factory=list)
    status: int = 0
    underrun_lanes: list = field(default_factory=list)
    checks: list = None
    cut_lanes: list = field(default_factory=list)
    crcs: list = field(default_factory=list)
    crc_mask: int = 0
    end_mask: int = 0


# CRC-32C

def crc32c(data, crc=0):
    """Continues crc, the CRC of earlier bytes, over data. The initial value equals the final
    XOR, so crc = 0 loads the register with 0xFFFFFFFF."""
    register = crc ^ CRC_XOR
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = register >> 1 ^ (CRC_POLY_REFLECTED if register & 1 else 0)
    return register ^ CRC_XOR


def check_words(segments, symbol_map):
    return [crc32c(bytes(symbol_map[s] for s in segment)) for segment in segments]


# FREQUENCY TABLES

def uniform_freqs(alphabet):
    base, extra = divmod(PROB_SCALE, alphabet)
    freqs = [0] * ALPHABET_MAX
    for s in range(alphabet):
        freqs[s] = base + 1 if s < extra else base
    return freqs


def rebuild_freqs(counts, alphabet, log_interval):
    assert sum(counts) == 1 << log_interval, counts
    assert not any(counts[alphabet:]), counts

    if log_interval >= PROB_BITS:
        scaled = [c >> (log_interval - PROB_BITS) for c in counts]
    else:
        scaled = [c << (PROB_BITS - log_interval) for c in counts]

    freqs = [0] * ALPHABET_MAX
    for s in range(alphabet):
        freqs[s] = max(scaled[s], MIN_FREQ)

    # strict compare, so the lowest symbol wins a tie
    largest = 0
    for s in range(1, alphabet):
        if freqs[s] > freqs[largest]:
            largest = s

    freqs[largest] += PROB_SCALE - sum(freqs)
    assert freqs[largest] >= MIN_FREQ, (counts, freqs)
    assert sum(freqs) == PROB_SCALE, freqs
    return freqs


def cumulative(freqs):
    cums = []
    total = 0
    for f in freqs:
        cums.append(total)
        total += f
    return cums


class ContextTable:
    __slots__ = ("freqs", "cums", "counts", "total")

    def __init__(self, freqs):
        self.load(freqs)

    def load(self, freqs):
        self.freqs = list(freqs)
        self.cums = cumulative(freqs)
        self.counts = [0] * ALPHABET_MAX
        self.total = 0


class LaneModel:
    """Adaptive order-1 model of one lane, used by both the decoder and the encoder."""

    def __init__(self, alphabet, log_interval):
        self.alphabet = alphabet
        self.log_interval = log_interval
        uniform = uniform_freqs(alphabet)
        self.tables = [ContextTable(uniform) for _ in range(ALPHABET_MAX)]
        self.context = 0

    def lookup(self, slot):
        table = self.tables[self.context]
        for s in range(self.alphabet):
            if table.cums[s] <= slot < table.cums[s] + table.freqs[s]:
                return s, table.freqs[s], table.cums[s]
        raise AssertionError(f"slot {slot} outside every symbol")

    def code(self, symbol):
        table = self.tables[self.context]
        return table.freqs[symbol], table.cums[symbol]

    def update(self, symbol):
        """Counts the symbol and returns (context, counts, freqs) when it rebuilt a context."""
        context = self.context
        table = self.tables[context]
        table.counts[symbol] += 1
        table.total += 1
        self.context = symbol
        if table.total < 1 << self.log_interval:
            return None
        counts = list(table.counts)
        table.load(rebuild_freqs(counts, self.alphabet, self.log_interval))
        return context, counts, list(table.freqs)


# DECODING STEP

def decode_step(state, freq, cum):
    slot = state & (PROB_SCALE - 1)
    return freq * (state >> PROB_BITS) + slot - cum


# OUTPUT PACKING

def symbol_beat(lane, symbols, first, last):
    data = 0
    for b, byte in enumerate(symbols):
        data |= byte << (8 * b)
    tuser = TUSER_FIRST if first else 0
    return OutBeat(tuser, lane, int(last), (1 << len(symbols)) - 1, data)


def status_beat(code, lane=0):
    return OutBeat(TUSER_STATUS, lane, 1, 0xF, code | lane << 8)


def trailer_beat(crc_mask, end_mask):
    return OutBeat(TUSER_TRAILER, 0, 1, 0xF, TRAILER_CODE | crc_mask << 16 | end_mask << 24)


class LaneDecoder:

    def __init__(self, index, config):
        self.index = index
        self.config = config
        self.model = LaneModel(config.alphabet, config.log_interval)
        self.remaining = config.lengths[index]
        self.state = 0
        self.pending = []
        self.first = True
        self.symbols = []

    def decode(self):
        """Decodes one symbol and returns (symbol, need)."""
        slot = self.state & (PROB_SCALE - 1)
        symbol, freq, cum = self.model.lookup(slot)
        self.state = decode_step(self.state, freq, cum)
        self.symbols.append(symbol)
        self.remaining -= 1
        return symbol, self.state < STATE_LOW

    def push(self, symbol):
        self.pending.append(self.config.symbol_map[symbol])
        if len(self.pending) == 4 or self.remaining == 0:
            return self.flush(self.remaining == 0)
        return None

    def flush(self, last):
        if not self.pending:
            return None
        beat = symbol_beat(self.index, self.pending, self.first, last)
        self.pending = []
        self.first = False
        return beat


# PACKET DECODER

class Decoder:

    def __init__(self, lanes=4, revision=False):
        if not LANES_MIN <= lanes <= LANES_MAX:
            raise ValueError(f"LANES {lanes} outside {LANES_MIN} to {LANES_MAX}")
        self.lanes = lanes
        self.revision = revision
        self.shadow = None
        self.output = []
        self.blocks = []
        self.statuses = []
        self.trailers = []

    def run(self, beats):
        packet = []
        for beat in beats:
            packet.append(InBeat(*beat))
            if beat[0]:
                self.packet(packet)
                packet = []
        if packet:
            raise ValueError(f"input ends inside a packet of {len(packet)} beats")
        return self.output

    def figures(self):
        return {
            "blocks": len(self.blocks),
            "rounds": sum(b.rounds for b in self.blocks),
            "rebuilds": sum(len(b.rebuilds) for b in self.blocks),
            "symbols": sum(len(s) for b in self.blocks for s in b.symbols),
            "words_used": sum(b.words_used for b in self.blocks),
            "output_beats": len(self.output),
            "status_beats": len(self.statuses),
            "trailer_beats": len(self.trailers),
            "flagged_trailers": sum(1 for masks in self.trailers if any(masks)),
        }

    def status(self, code, lane=0):
        self.statuses.append((code, lane))
        self.output.append(status_beat(code, lane))

    def packet(self, packet):
        packet_type = packet[0].data >> 24
        if packet_type == TYPE_CONFIG:
            self.configure(packet)
        elif packet_type == TYPE_BLOCK:
            if self.shadow is None:
                self.status(STATUS_NO_CONFIG)
            else:
                body = packet[1:]
                checks = None
                if self.revision:
                    checks = [beat.data for beat in body[:self.lanes]]
                    body = body[self.lanes:]
                words = []
                for beat in body:
                    words += [beat.data & WORD_MASK, beat.data >> WORD_BITS]
                self.block(self.shadow, words, checks)
        else:
            self.status(STATUS_BAD_TYPE)

    def configure(self, packet):
        header = packet[0].data
        log_interval = header >> 8 & 0xF
        valid = (len(packet) == 1 + self.lanes + MAP_BEATS
                 and LOG_INTERVAL_MIN <= log_interval <= LOG_INTERVAL_MAX
                 and header & 0xFF == self.lanes)
        if not valid:
            self.shadow = None
            self.status(STATUS_BAD_CONFIG)
            return

        lengths = tuple(beat.data & LENGTH_MASK for beat in packet[1:1 + self.lanes])
        symbol_map = []
        for beat in packet[1 + self.lanes:]:
            symbol_map += [beat.data >> (8 * b) & 0xFF for b in range(4)]
        self.shadow = Config(alphabet=(header >> 16 & 0xF) + 1,
                             log_interval=log_interval,
                             lengths=lengths,
                             symbol_map=tuple(symbol_map))

    def block(self, config, words, checks=None, reset_rounds=None):
        """checks holds the check words that arrived, None in the base format. A parser reset
        is modelled by reset_rounds, the number of rounds that complete before it ends the
        block (0 for a reset during the block start)."""
        record = BlockRecord(index=len(self.blocks), config=config, words_in_packet=len(words),
                             checks=None if checks is None else list(checks))
        self.blocks.append(record)
        lanes = [LaneDecoder(i, config) for i in range(self.lanes)]
        active = [lane for lane in lanes if lane.remaining > 0]

        # cut at the block start
        if reset_rounds == 0:
            self.cut(record, lanes, active, STATUS_PARSER_RESET, [])
            return
        # a packet that ends among its check words: the missing ones count as 0, and with every
        # segment empty the block ends normally
        if checks is not None and len(checks) < self.lanes:
            if active:
                self.cut(record, lanes, active, STATUS_UNDERRUN, [active[0].index])
            else:
                record.symbols = [lane.symbols for lane in lanes]
                record.final_states = [lane.state for lane in lanes]
                self.trailer(record, lanes)
            return

        # initial states, high halves then low halves
        count = len(active)
        if len(words) < 2 * count:
            missing = len(words) if len(words) < count else len(words) - count
            self.cut(record, lanes, active, STATUS_UNDERRUN,
                     [lane.index for lane in active[missing:]])
            return
        for i, lane in enumerate(active):
            lane.state = words[i] << WORD_BITS | words[count + i]
        position = 2 * count

        # rounds
        while active:
            lacking = []
            taken = 0
            for lane in active:
                symbol, need = lane.decode()
                if need:
                    if position < len(words):
                        lane.state = lane.state << WORD_BITS | words[position]
                        position += 1
                        taken += 1
                    else:
                        lacking.append(lane.index)
                beat = lane.push(symbol)
                if beat:
                    self.output.append(beat)

            record.rounds += 1
            record.round_words.append(taken)
            record.words_used = position
            if lacking:
                cut = [lane for lane in active if lane.remaining > 0 or lane.index in lacking]
                self.cut(record, lanes, cut, STATUS_UNDERRUN, lacking)
                return

            for lane in active:
                rebuilt = lane.model.update(lane.symbols[-1])
                if rebuilt:
                    event = RebuildEvent(record.index, record.rounds - 1, lane.index, *rebuilt)
                    record.rebuilds.append(event)
            active = [lane for lane in active if lane.remaining > 0]

            # a reset after the last lane has finished ends nothing
            if active and record.rounds == reset_rounds:
                self.cut(record, lanes, active, STATUS_PARSER_RESET, [])
                return

        record.symbols = [lane.symbols for lane in lanes]
        record.final_states = [lane.state for lane in lanes]
        self.trailer(record, lanes)

    def cut(self, record, lanes, cut, code, lacking):
        """Ends a block early: partial beats in lane order, the status beat, the trailer."""
        for lane in lanes:
            beat = lane.flush(True)
            if beat:
                self.output.append(beat)
        record.symbols = [lane.symbols for lane in lanes]
        record.final_states = [lane.state for lane in lanes]
        record.status = code
        record.underrun_lanes = lacking
        record.cut_lanes = [lane.index for lane in cut]
        self.status(code, lacking[0] if lacking else 0)
        self.trailer(record, lanes)

    def trailer(self, record, lanes):
        if record.checks is None:
            return
        for lane in lanes:
            bit = 1 << lane.index
            crc = crc32c(bytes(lane.config.symbol_map[s] for s in lane.symbols))
            record.crcs.append(crc)
            if lane.index in record.cut_lanes:
                record.crc_mask |= bit
                record.end_mask |= bit
            elif not lane.config.lengths[lane.index]:
                # a check word that never arrived counts as 0
                if lane.index < len(record.checks) and record.checks[lane.index]:
                    record.crc_mask |= bit
            else:
                if crc != record.checks[lane.index]:
                    record.crc_mask |= bit
                if lane.state != STATE_LOW:
                    record.end_mask |= bit
        self.trailers.append((record.crc_mask, record.end_mask))
        self.output.append(trailer_beat(record.crc_mask, record.end_mask))


def decode(beats, lanes=4, revision=False):
    decoder = Decoder(lanes, revision)
    output = decoder.run(beats)
    return output, decoder


# ENCODER

def encode_block(segments, alphabet, log_interval, initial_states=None):
    """Returns the stream words of one block, initial states first. initial_states gives each
    lane's encoder start, which the decoder reaches after the lane's last symbol."""
    lanes = len(segments)

    # forward pass through the adaptive model
    coded = []
    for segment in segments:
        model = LaneModel(alphabet, log_interval)
        entries = []
        for symbol in segment:
            if not 0 <= symbol < alphabet:
                raise ValueError(f"symbol {symbol} outside alphabet of {alphabet}")
            entries.append(model.code(symbol))
            model.update(symbol)
        coded.append(entries)

    # rounds in reverse, lanes in reverse
    states = list(initial_states or [STATE_LOW] * lanes)
    assert len(states) == lanes and all(STATE_LOW <= x < 1 << 32 for x in states), states
    words = []
    rounds = max((len(segment) for segment in segments), default=0)
    for r in reversed(range(rounds)):
        for lane in reversed(range(lanes)):
            if r >= len(segments[lane]):
                continue
            freq, cum = coded[lane][r]
            x = states[lane]
            if x >= freq << (2 * WORD_BITS - PROB_BITS):
                words.append(x & WORD_MASK)
                x >>= WORD_BITS
            states[lane] = (x // freq << PROB_BITS) + x % freq + cum
    words.reverse()

    active = [lane for lane in range(lanes) if segments[lane]]
    head = [states[lane] >> WORD_BITS for lane in active]
    head += [states[lane] & WORD_MASK for lane in active]
    return head + words


# PACKET BUILDERS

def packet(datas):
    return [InBeat(int(i == len(datas) - 1), d) for i, d in enumerate(datas)]


def config_packet(alphabet, log_interval, lengths, symbol_map, lane_field=None, ignored=0):
    """ignored is OR-ed into every beat and must touch only bits that the decoder ignores."""
    lane_field = len(lengths) if lane_field is None else lane_field
    header = TYPE_CONFIG << 24 | (alphabet - 1) << 16 | log_interval << 8 | lane_field
    datas = [header | ignored & 0x00F0F000]
    datas += [length | ignored & 0xFF000000 for length in lengths]
    padded = list(symbol_map) + [0] * (ALPHABET_MAX - len(symbol_map))
    for j in range(MAP_BEATS):
        datas.append(sum(padded[4 * j + b] << (8 * b) for b in range(4)))
    return packet(datas)


def block_packet(words, header=TYPE_BLOCK << 24, checks=()):
    """checks are the revision's check words, placed after the header."""
    if len(words) % 2:
        words = list(words) + [0]
    datas = [header] + list(checks)
    datas += [words[i] | words[i + 1] << WORD_BITS for i in range(0, len(words), 2)]
    return packet(datas)
