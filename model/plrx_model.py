# plrx reference model, receiver and test transmitter

import math
import random
from dataclasses import dataclass, field

# frame layout
CARRIERS = 84
REFERENCE_SYMBOL = 0
FIRST_CONTROL_SYMBOL = 1
LAST_CONTROL_SYMBOL = 4
FIRST_PAYLOAD_SYMBOL = 5
LAST_CARRIER = CARRIERS - 1

# modulation and rate
DBPSK = 0
DQPSK = 1
ROBO = 2
RATE_HALF = 0
RATE_THREE_QUARTERS = 1
ROBO_COPIES = 4
INTERLEAVER_COLUMNS = 12

# bins and soft values
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
SOFT_LIMIT = 127
WEIGHT_MAX = 255
WEIGHT_REFERENCE = 128

# frame control
CONTROL_VALUES = 336
CONTROL_USED_VALUES = 325
CONTROL_CODE_BITS = 25
CONTROL_SUM_LIMIT = 511
CONTROL_ITERATIONS = 4

# convolutional code
STATES = 64
TAIL_BITS = 6
POLYNOMIAL_0 = 0o133
POLYNOMIAL_1 = 0o171
METRIC_MASK = (1 << 14) - 1
METRIC_SIGN = 1 << 13
METRIC_START = 1024
TRACEBACK_LENGTH = 64
CHUNK_BITS = 64

# registers and commands
MODE = 0
TONEMAP0 = 1
SHIFT = 7
DEMAP_MAX = 8
DECODE_MAX = 9
DROPPED = 10
ABORTS = 11
FRAMES = 12
FC_ERRORS = 13
WRITABLE_REGISTERS = 8
REGISTER_RESET = (0x0000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x0014)
COUNTER_LIMIT = 0xFFFF
OPCODE_WRITE = 1
OPCODE_READ = 2

# output stream
TAG_PAYLOAD = 0
TAG_CONTROL = 1
TAG_READBACK = 2
TAG_STATUS = 3
TAGS = 4
LAST_FLAG = 0x100
EPOCH_MARK = 0xE00
STREAM_END = 0xFFF

# status byte
STATUS_ABORTED = 0x01
STATUS_DROPPED = 0x02
STATUS_ROBO_PARTIAL = 0x04


class TimingDependent(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def parity(value):
    return bin(value).count("1") & 1


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# bin word

def pack_bin(carrier, i, q, mark=False):
    return ((i & 0xFFF) << 20) | ((q & 0xFFF) << 8) | (int(mark) << 7) | (carrier & 0x7F)


def unpack_bin(word):
    return word & 0x7F, (word >> 7) & 1, signed12(word >> 20), signed12(word >> 8)


# frame settings

def mode_modulation(mode):
    modulation = mode & 3
    return DBPSK if modulation == 3 else modulation


def mode_rate(mode):
    if mode_modulation(mode) == ROBO:
        return RATE_HALF
    return (mode >> 4) & 1


def tonemap_mask(registers):
    mask = 0
    for index in range(6):
        mask |= registers[TONEMAP0 + index] << (16 * index)
    return mask & ((1 << CARRIERS) - 1)


def tonemap_words(masked):
    words = []
    for index in range(6):
        word = 0xFFFF
        for bit in range(16):
            if 16 * index + bit in masked:
                word &= ~(1 << bit)
        words.append(word)
    return words


def values_per_symbol(modulation):
    return 2 * CARRIERS if modulation == DQPSK else CARRIERS


def steps_per_unit(modulation, rate):
    values = values_per_symbol(modulation)
    if modulation == ROBO or rate == RATE_HALF:
        return values // 2
    return values * 3 // 4


def payload_steps(modulation, rate, payload_symbols):
    if modulation == ROBO:
        return (payload_symbols // ROBO_COPIES) * steps_per_unit(ROBO, RATE_HALF)
    return payload_symbols * steps_per_unit(modulation, rate)


def payload_byte_count(steps):
    return 0 if steps == 0 else (steps - TAIL_BITS + 7) // 8


# interleaver and ROBO tables

def interleaver_position(slot, rows):
    return INTERLEAVER_COLUMNS * (slot % rows) + slot // rows


def robo_slot(position, copy):
    return (7 * (position % 12) + position // 12 + 21 * copy) % CARRIERS


def interleaver_table(modulation):
    count = values_per_symbol(modulation)
    rows = count // INTERLEAVER_COLUMNS
    return [interleaver_position(slot, rows) for slot in range(count)]


def robo_position_table(copy):
    table = [0] * CARRIERS
    for position in range(CARRIERS):
        table[robo_slot(position, copy)] = position
    return table


def bank_place(position):
    row, column = divmod(position, INTERLEAVER_COLUMNS)
    index = position // 4
    return (row + column) % 4, index // 4, index % 4


def check_bank_rule():
    for modulation in (DBPSK, DQPSK):
        table = interleaver_table(modulation)
        assert sorted(table) == list(range(len(table)))

        for group in range(len(table) // 4):
            places = [bank_place(4 * group + value) for value in range(4)]
            assert len({bank for bank, _, _ in places}) == 4
            assert len({(word, lane) for _, word, lane in places}) == 1
            for value, (bank, _, _) in enumerate(places):
                assert bank == (group // 3 + value) % 4

        if modulation == DQPSK:
            for carrier in range(CARRIERS):
                first = bank_place(table[2 * carrier])[0]
                second = bank_place(table[2 * carrier + 1])[0]
                assert first != second

    dbpsk_slots = {position: slot for slot, position in enumerate(interleaver_table(DBPSK))}
    for copy in range(ROBO_COPIES):
        slots = [robo_slot(position, copy) for position in range(CARRIERS)]
        assert sorted(slots) == list(range(CARRIERS))
        for position in range(CARRIERS):
            assert slots[position] == (dbpsk_slots[position] + 21 * copy) % CARRIERS
    for position in range(CARRIERS):
        carriers = {robo_slot(position, copy) for copy in range(ROBO_COPIES)}
        assert len(carriers) == ROBO_COPIES


check_bank_rule()

DBPSK_POSITIONS = interleaver_table(DBPSK)
DQPSK_POSITIONS = interleaver_table(DQPSK)
ROBO_POSITIONS = [robo_position_table(copy) for copy in range(ROBO_COPIES)]


# convolutional code

def encoder_step(state, bit):
    register = (bit << 6) | state
    return parity(register & POLYNOMIAL_0), parity(register & POLYNOMIAL_1), (bit << 5) | (state >> 1)


def convolutional_encode(bits):
    state = 0
    pairs = []
    for bit in bits:
        first, second, state = encoder_step(state, bit)
        pairs.append((first, second))
    return pairs


def puncture(pairs, rate):
    if rate == RATE_HALF:
        return [bit for pair in pairs for bit in pair]
    assert len(pairs) % 3 == 0
    coded = []
    for step in range(0, len(pairs), 3):
        coded += [pairs[step][0], pairs[step][1], pairs[step + 1][0], pairs[step + 2][1]]
    return coded


def pack_bits(bits):
    packed = []
    for start in range(0, len(bits), 8):
        byte = 0
        for offset, bit in enumerate(bits[start:start + 8]):
            byte |= bit << offset
        packed.append(byte)
    return packed


# Viterbi decoder

def branch_cost(expected, value):
    return SOFT_LIMIT - value if expected == 0 else SOFT_LIMIT + value


def branch_label(state, bit):
    first, second, _ = encoder_step(state, bit)
    return 2 * first + second


def build_branches():
    branches = []
    for state in range(STATES):
        bit = state >> 5
        even = (state & 31) << 1
        odd = even | 1
        branches.append((even, odd, branch_label(even, bit), branch_label(odd, bit)))
    return branches


BRANCHES = build_branches()


class ViterbiDecoder:
    def __init__(self, rate):
        self.rate = rate
        self.metrics = [0] + [METRIC_START] * (STATES - 1)
        self.decisions = []
        self.pending = []
        self.chunks = 0

    @property
    def steps(self):
        return len(self.decisions)

    def step(self, first, second):
        costs = [branch_cost(expected >> 1, first) + branch_cost(expected & 1, second)
                 for expected in range(4)]
        metrics = self.metrics
        updated = [0] * STATES
        decisions = 0
        for state, (even, odd, even_label, odd_label) in enumerate(BRANCHES):
            from_even = (metrics[even] + costs[even_label]) & METRIC_MASK
            from_odd = (metrics[odd] + costs[odd_label]) & METRIC_MASK
            difference = (from_even - from_odd) & METRIC_MASK
            if 0 < difference < METRIC_SIGN:
                updated[state] = from_odd
                decisions |= 1 << state
            else:
                updated[state] = from_even
        self.metrics = updated
        self.decisions.append(decisions)

    def depuncture(self):
        if self.rate == RATE_HALF and len(self.pending) == 2:
            self.step(*self.pending)
            self.pending = []
        elif self.rate == RATE_THREE_QUARTERS and len(self.pending) == 4:
            first, second, third, fourth = self.pending
            self.step(first, second)
            self.step(third, 0)
            self.step(0, fourth)
            self.pending = []

    def traceback(self, top, bottom):
        state = 0
        bits = []
        for step in range(top, bottom - 1, -1):
            bits.append(state >> 5)
            state = ((state & 31) << 1) | ((self.decisions[step] >> state) & 1)
        bits.reverse()
        return bits

    def feed(self, values):
        for value in values:
            self.pending.append(value)
            self.depuncture()

        released = []
        while self.steps >= CHUNK_BITS * (self.chunks + 1) + TRACEBACK_LENGTH:
            bottom = CHUNK_BITS * self.chunks
            top = bottom + CHUNK_BITS + TRACEBACK_LENGTH - 1
            released += self.traceback(top, bottom)[:CHUNK_BITS]
            self.chunks += 1
        return pack_bits(released)

    def finish(self):
        bottom = CHUNK_BITS * self.chunks
        bits = self.traceback(self.steps - 1, bottom)
        return pack_bits(bits[:self.steps - TAIL_BITS - bottom])


# frame-control product code

def frame_control_code(word):
    bits = [[(word >> (4 * row + column)) & 1 for column in range(4)] for row in range(4)]
    code = [0] * CONTROL_CODE_BITS
    for row in range(4):
        for column in range(4):
            code[5 * row + column] = bits[row][column]
        code[5 * row + 4] = parity(sum(bit << index for index, bit in enumerate(bits[row])))
    for column in range(4):
        code[20 + column] = sum(bits[row][column] for row in range(4)) & 1
    code[24] = parity(word & 0xFFFF)
    return code


def frame_control_bits(word):
    code = frame_control_code(word)
    return [code[index % CONTROL_CODE_BITS] if index < CONTROL_USED_VALUES else 0
            for index in range(CONTROL_VALUES)]


def control_sums(values):
    sums = [0] * CONTROL_CODE_BITS
    for index in range(CONTROL_USED_VALUES):
        sums[index % CONTROL_CODE_BITS] += values[index]
    limited = [clamp(total, -CONTROL_SUM_LIMIT, CONTROL_SUM_LIMIT) for total in sums]
    return [limited[5 * row:5 * row + 5] for row in range(5)]


def extrinsic(values, excluded):
    others = [value for index, value in enumerate(values) if index != excluded]
    negative = sum(1 for value in others if value < 0) & 1
    smallest = min(abs(value) for value in others)
    return -smallest if negative else smallest


def limit_sum(value):
    return clamp(value, -CONTROL_SUM_LIMIT, CONTROL_SUM_LIMIT)


def frame_control_decisions(values):
    sums = control_sums(values)
    row_messages = [[0] * 5 for _ in range(5)]
    column_messages = [[0] * 5 for _ in range(5)]

    for _ in range(CONTROL_ITERATIONS):
        for row in range(5):
            inputs = [limit_sum(sums[row][column] + column_messages[row][column]) for column in range(5)]
            for column in range(5):
                row_messages[row][column] = extrinsic(inputs, column)
        for column in range(5):
            inputs = [limit_sum(sums[row][column] + row_messages[row][column]) for row in range(5)]
            for row in range(5):
                column_messages[row][column] = extrinsic(inputs, row)

    return [[int(sums[row][column] + row_messages[row][column] + column_messages[row][column] < 0)
             for column in range(5)] for row in range(5)]


def word_from_decisions(decisions):
    word = 0
    for row in range(4):
        for column in range(4):
            word |= decisions[row][column] << (4 * row + column)
    return word


def broken_rows(decisions):
    return [row for row in range(5) if sum(decisions[row]) & 1]


def broken_columns(decisions):
    return [column for column in range(5) if sum(decisions[row][column] for row in range(5)) & 1]


def parity_broken(decisions):
    return bool(broken_rows(decisions) or broken_columns(decisions))


def decode_frame_control(values):
    return word_from_decisions(frame_control_decisions(values))


# demapper arithmetic

def soft_value(product, weight, shift):
    return clamp((product * weight) >> shift, -SOFT_LIMIT, SOFT_LIMIT)


def updated_weight(weight, real, imaginary, modulation):
    if modulation == DQPSK:
        error = abs(abs(real) - abs(imaginary))
        size = abs(real) + abs(imaginary)
    else:
        error = abs(imaginary)
        size = abs(real)
    if 4 * error > size:
        return weight - (weight >> 3)
    return weight + ((WEIGHT_MAX - weight) >> 3)


def combine_copies(copies):
    combined = []
    for position in range(CARRIERS):
        total = sum(copies[copy][robo_slot(position, copy)] for copy in range(ROBO_COPIES))
        combined.append(clamp(total, -SOFT_LIMIT, SOFT_LIMIT))
    return combined


def deinterleave(values):
    table = DQPSK_POSITIONS if len(values) == 2 * CARRIERS else DBPSK_POSITIONS
    coded = [0] * len(values)
    for slot, value in enumerate(values):
        coded[table[slot]] = value
    return coded


# receiver

class SoftStatistics:
    def __init__(self):
        self.count = 0
        self.saturated = 0
        self.magnitude = 0

    def add(self, value):
        self.count += 1
        self.magnitude += abs(value)
        if abs(value) == SOFT_LIMIT:
            self.saturated += 1


@dataclass
class FrameRecord:
    key: int
    number: int
    status: int = 0
    closed: bool = False
    control_word: int | None = None
    control_broken: bool = False
    control_decisions: list | None = None
    control_values: list = field(default_factory=list)
    coded_values: list = field(default_factory=list)
    payload: list = field(default_factory=list)


class OpenFrame:
    def __init__(self, record, registers):
        self.record = record
        self.modulation = mode_modulation(registers[MODE])
        self.rate = mode_rate(registers[MODE])
        self.tonemap = tonemap_mask(registers)
        self.shift = registers[SHIFT] & 31
        self.symbol = REFERENCE_SYMBOL
        self.partial = []
        self.copies = []
        self.decoder = ViterbiDecoder(self.rate)

    def symbol_modulation(self):
        if self.symbol < FIRST_PAYLOAD_SYMBOL or self.modulation == ROBO:
            return DBPSK
        return self.modulation


class Receiver:
    # count_fc_errors gives register 13 the FC_ERRORS counter of the first engineering change. Without it the
    # register reads 0 as in the releases before it, and the base cases stay as they were.
    def __init__(self, count_fc_errors=False):
        self.count_fc_errors = count_fc_errors
        self.streams = [[] for _ in range(TAGS)]
        self.records = []
        self.statistics = SoftStatistics()
        self.stored = [(0, 0)] * CARRIERS
        self.weights = [0] * CARRIERS
        self.frame = None
        self.reset_core(mark=False)

    # resets

    def reset_core(self, mark=True):
        if mark:
            for stream in self.streams:
                stream.append(EPOCH_MARK)
        self.frame = None
        self.registers = list(REGISTER_RESET)
        self.dropped = 0
        self.aborts = 0
        self.frames_started = 0
        self.fc_errors = 0
        self.last_fc_error = 0
        self.demap_timed = False
        self.decode_timed = False
        self.expected = 0
        self.packet = None

    def reset_frontend(self):
        if self.frame is not None:
            self.close_frame(aborted=True)
        self.expected = 0

    # output

    def emit(self, tag, data):
        for index, byte in enumerate(data):
            last = LAST_FLAG if index == len(data) - 1 else 0
            self.streams[tag].append(last | byte)

    def emit_partial(self, tag, data):
        self.streams[tag] += list(data)

    # bin acceptance

    def take_bin(self, word):
        carrier, mark, i, q = unpack_bin(word)

        if carrier == 0 and mark:
            self.start_frame()
            self.accept_bin(carrier, mark, i, q)
        elif carrier == 0 and self.expected != 0:
            self.close_frame(aborted=True)
            self.drop_bin()
        elif self.frame is None:
            self.drop_bin()
        elif carrier == self.expected:
            self.accept_bin(carrier, mark, i, q)
        else:
            self.drop_bin()

    def drop_bin(self):
        self.dropped = min(self.dropped + 1, COUNTER_LIMIT)
        if self.frame is not None:
            self.frame.record.status |= STATUS_DROPPED

    def start_frame(self):
        if self.frame is not None:
            self.close_frame(aborted=True)
        record = FrameRecord(key=len(self.records), number=self.frames_started % 16)
        self.records.append(record)
        self.frames_started = (self.frames_started + 1) & 0xFFFF
        self.frame = OpenFrame(record, self.registers)
        self.expected = 0

    def accept_bin(self, carrier, mark, i, q):
        frame = self.frame
        previous_i, previous_q = self.stored[carrier]

        if frame.symbol == REFERENCE_SYMBOL:
            self.weights[carrier] = WEIGHT_REFERENCE
        else:
            modulation = frame.symbol_modulation()
            real = i * previous_i + q * previous_q
            imaginary = q * previous_i - i * previous_q
            weight = self.weights[carrier]
            values = [soft_value(real, weight, frame.shift)]
            if modulation == DQPSK:
                values.append(soft_value(imaginary, weight, frame.shift))
            if frame.symbol >= FIRST_PAYLOAD_SYMBOL and not (frame.tonemap >> carrier) & 1:
                values = [0] * len(values)
            else:
                for value in values:
                    self.statistics.add(value)
            frame.partial += values
            self.weights[carrier] = updated_weight(weight, real, imaginary, modulation)

        self.stored[carrier] = (i, q)
        self.expected += 1
        if self.expected == CARRIERS:
            self.expected = 0
            self.complete_symbol(mark)

    # symbols

    def complete_symbol(self, end_mark):
        frame = self.frame
        values = frame.partial
        frame.partial = []

        if frame.symbol >= FIRST_CONTROL_SYMBOL:
            self.demap_timed = True
        if FIRST_CONTROL_SYMBOL <= frame.symbol <= LAST_CONTROL_SYMBOL:
            self.take_control_values(values)
        elif frame.symbol >= FIRST_PAYLOAD_SYMBOL:
            self.take_payload_values(values)

        frame.symbol += 1
        if end_mark and frame.symbol > FIRST_PAYLOAD_SYMBOL:
            self.close_frame(aborted=False)

    def take_control_values(self, values):
        record = self.frame.record
        record.control_values += values
        if len(record.control_values) == CONTROL_VALUES:
            decisions = frame_control_decisions(record.control_values)
            word = word_from_decisions(decisions)
            record.control_word = word
            record.control_decisions = decisions
            record.control_broken = parity_broken(decisions)
            self.emit(TAG_CONTROL, [word & 0xFF, word >> 8])
            self.count_control_word(record.control_broken)

    def count_control_word(self, broken):
        counted = min(self.fc_errors + int(broken), COUNTER_LIMIT)
        self.last_fc_error = counted - self.fc_errors
        self.fc_errors = counted

    def take_payload_values(self, values):
        frame = self.frame
        if frame.modulation == ROBO:
            frame.copies.append(values)
            if len(frame.copies) < ROBO_COPIES:
                return
            coded = combine_copies(frame.copies)
            frame.copies = []
        else:
            coded = deinterleave(values)

        self.decode_timed = True
        frame.record.coded_values += coded
        released = frame.decoder.feed(coded)
        frame.record.payload += released
        self.emit_partial(TAG_PAYLOAD, released)

    def close_frame(self, aborted):
        frame = self.frame
        record = frame.record
        if frame.copies:
            record.status |= STATUS_ROBO_PARTIAL
        if aborted:
            record.status |= STATUS_ABORTED
            self.aborts = min(self.aborts + 1, COUNTER_LIMIT)

        if frame.decoder.steps:
            final = frame.decoder.finish()
            record.payload += final
            self.emit_partial(TAG_PAYLOAD, final[:-1])
            self.emit(TAG_PAYLOAD, final[-1:])

        status = record.status | (record.number << 4)
        self.emit(TAG_STATUS, [status])
        record.closed = True
        self.frame = None
        self.expected = 0

    # commands

    def take_command(self, word):
        if self.packet is not None:
            first, count, values = self.packet
            values.append(word)
            if len(values) == count:
                self.commit_write(first, values)
                self.packet = None
            return

        opcode = word >> 12
        first = (word >> 8) & 15
        count = word & 0xFF
        if opcode == OPCODE_WRITE and count:
            self.packet = (first, count, [])
        elif opcode == OPCODE_READ:
            self.read_back(first, count)

    def commit_write(self, first, values):
        for offset, value in enumerate(values):
            if first + offset < WRITABLE_REGISTERS:
                self.registers[first + offset] = value & 0xFFFF

    def register_value(self, index):
        if index < WRITABLE_REGISTERS:
            return self.registers[index]
        if index == DEMAP_MAX and self.demap_timed:
            raise TimingDependent("DEMAP_MAX after a timed symbol")
        if index == DECODE_MAX and self.decode_timed:
            raise TimingDependent("DECODE_MAX after a decoded slot")
        if index == FC_ERRORS and self.count_fc_errors:
            return self.fc_errors
        return {DROPPED: self.dropped, ABORTS: self.aborts, FRAMES: self.frames_started}.get(index, 0)

    def take_bin_meeting_read(self, word, header):
        # The bin is counted in the cycle in which the read samples that counter, and a readback never sees an
        # update of its sampling cycle, so the read goes first.
        self.take_command(header)
        self.take_bin(word)

    def take_read_behind_word(self, header):
        # The last word waits in the output stage under a held dec_ready and leaves just ahead of the packet. Its
        # count lands in the cycle that reads FC_ERRORS, so the packet shows the count from before it.
        self.fc_errors -= self.last_fc_error
        self.take_command(header)
        self.fc_errors += self.last_fc_error

    def read_back(self, first, count):
        data = [first, count]
        for index in range(first, first + count):
            value = self.register_value(index)
            data += [value & 0xFF, value >> 8]
        self.emit(TAG_READBACK, data)


# transmitter

DQPSK_PHASE_STEPS = {(0, 0): 1, (1, 0): 3, (1, 1): 5, (0, 1): 7}
DBPSK_PHASE_STEPS = {0: 0, 1: 4}


@dataclass
class FrameSpec:
    modulation: int = DBPSK
    rate: int = RATE_HALF
    payload_symbols: int = 1
    control_word: int = 0
    amplitude: float = 560.0
    amplitude_spread: float = 0.0
    noise: float = 0.0
    noisy_symbols: tuple | None = None
    rotation: bool = False
    masked: frozenset = frozenset()
    seed: int = 1


@dataclass
class TransmittedFrame:
    spec: FrameSpec
    payload_bits: list
    symbols: list

    @property
    def payload(self):
        return pack_bits(self.payload_bits)


def planned_steps(spec):
    units = spec.payload_symbols
    if spec.modulation == ROBO:
        units = -(-units // ROBO_COPIES)
    return units * steps_per_unit(spec.modulation, spec.rate)


def payload_phase_steps(spec, coded, index, random_source):
    if spec.modulation == DQPSK:
        values = coded[index * 2 * CARRIERS:(index + 1) * 2 * CARRIERS]
        bits = [values[position] for position in DQPSK_POSITIONS]
        steps = [DQPSK_PHASE_STEPS[(bits[2 * carrier], bits[2 * carrier + 1])] for carrier in range(CARRIERS)]
    elif spec.modulation == ROBO:
        block, copy = divmod(index, ROBO_COPIES)
        values = coded[block * CARRIERS:(block + 1) * CARRIERS]
        steps = [DBPSK_PHASE_STEPS[values[ROBO_POSITIONS[copy][slot]]] for slot in range(CARRIERS)]
    else:
        values = coded[index * CARRIERS:(index + 1) * CARRIERS]
        steps = [DBPSK_PHASE_STEPS[values[position]] for position in DBPSK_POSITIONS]

    for carrier in spec.masked:
        steps[carrier] = random_source.randrange(8)
    return steps


def sample(amplitude, angle, noise, random_source):
    i = amplitude * math.cos(angle)
    q = amplitude * math.sin(angle)
    if noise:
        i += random_source.gauss(0.0, noise)
        q += random_source.gauss(0.0, noise)
    return clamp(round(i), SAMPLE_MIN, SAMPLE_MAX), clamp(round(q), SAMPLE_MIN, SAMPLE_MAX)


def transmit_frame(spec):
    random_source = random.Random(spec.seed)
    steps = planned_steps(spec)
    payload_bits = [random_source.getrandbits(1) for _ in range(steps - TAIL_BITS)]
    coded = puncture(convolutional_encode(payload_bits + [0] * TAIL_BITS), spec.rate)
    control_bits = frame_control_bits(spec.control_word)

    phase_changes = [[0] * CARRIERS]
    for symbol in range(LAST_CONTROL_SYMBOL):
        bits = control_bits[symbol * CARRIERS:(symbol + 1) * CARRIERS]
        phase_changes.append([DBPSK_PHASE_STEPS[bit] for bit in bits])
    for index in range(spec.payload_symbols):
        phase_changes.append(payload_phase_steps(spec, coded, index, random_source))

    rotation = [random_source.uniform(0.0, 2.0 * math.pi) if spec.rotation else 0.0 for _ in range(CARRIERS)]
    amplitudes = [spec.amplitude] * CARRIERS
    if spec.amplitude_spread:
        low, high = 1.0 - spec.amplitude_spread, 1.0 + spec.amplitude_spread
        amplitudes = [spec.amplitude * random_source.uniform(low, high) for _ in range(CARRIERS)]
    phase = [0] * CARRIERS
    symbols = []
    for index, changes in enumerate(phase_changes):
        noisy = spec.noisy_symbols is None or index in spec.noisy_symbols
        bins = []
        for carrier in range(CARRIERS):
            phase[carrier] = (phase[carrier] + changes[carrier]) % 8
            angle = rotation[carrier] + phase[carrier] * math.pi / 4
            noise = spec.noise if noisy else 0.0
            if index >= FIRST_PAYLOAD_SYMBOL and carrier in spec.masked:
                noise = math.hypot(noise, spec.amplitude / 2)
            bins.append(sample(amplitudes[carrier], angle, noise, random_source))
        symbols.append(bins)
    return TransmittedFrame(spec, payload_bits, symbols)


def symbol_words(bins, start=False, end=False):
    words = []
    for carrier, (i, q) in enumerate(bins):
        mark = (start and carrier == 0) or (end and carrier == LAST_CARRIER)
        words.append(pack_bin(carrier, i, q, mark))
    return words


def frame_words(frame):
    last = len(frame.symbols) - 1
    return [symbol_words(bins, start=index == 0, end=index == last)
            for index, bins in enumerate(frame.symbols)]
