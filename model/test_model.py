# plrx reference model self-checks

import functools
import os
import random
import sys
import tempfile
import traceback

import make_cases
from plrx_model import (
    CARRIERS, CONTROL_USED_VALUES, CONTROL_VALUES, DBPSK, DECODE_MAX, DQPSK, DROPPED, EPOCH_MARK, FC_ERRORS,
    FRAMES, LAST_FLAG, MODE, RATE_HALF, RATE_THREE_QUARTERS, REGISTER_RESET, ROBO, SHIFT, STATUS_ABORTED,
    STATUS_DROPPED, STATUS_ROBO_PARTIAL, TAG_CONTROL, TAG_PAYLOAD, TAG_READBACK, TAG_STATUS, FrameSpec,
    Receiver, TimingDependent, ViterbiDecoder, check_bank_rule, control_sums, convolutional_encode,
    broken_columns, broken_rows, decode_frame_control, frame_control_code, frame_control_decisions, frame_words,
    pack_bits, parity_broken, payload_byte_count, puncture, tonemap_words, transmit_frame, word_from_decisions,
)


@functools.lru_cache(maxsize=None)
def built_runs():
    return tuple(make_cases.build_runs())


def receive(frames, registers=None):
    receiver = Receiver()
    for index, value in (registers or {}).items():
        receiver.registers[index] = value
    for frame in frames:
        for words in frame_words(frame):
            for word in words:
                receiver.take_bin(word)
    return receiver


def data_bytes(stream):
    return [value & 0xFF for value in stream if value < 0x200]


def mode_word(modulation, rate):
    return modulation | (rate << 4)


# tables

def test_bank_rule():
    check_bank_rule()


# noiseless frames

FRAME_SHAPES = [
    (DBPSK, RATE_HALF, 1), (DBPSK, RATE_HALF, 4), (DBPSK, RATE_THREE_QUARTERS, 1),
    (DBPSK, RATE_THREE_QUARTERS, 3), (DQPSK, RATE_HALF, 1), (DQPSK, RATE_HALF, 2),
    (DQPSK, RATE_THREE_QUARTERS, 1), (DQPSK, RATE_THREE_QUARTERS, 3), (ROBO, RATE_HALF, 4),
    (ROBO, RATE_HALF, 16),
]


def test_noiseless_frames_decode():
    for index, (modulation, rate, symbols) in enumerate(FRAME_SHAPES):
        for masked in (frozenset(), frozenset({0, 5, 44, 83})):
            spec = FrameSpec(modulation, rate, payload_symbols=symbols, control_word=0x1F2E ^ index,
                             amplitude=500, rotation=bool(index & 1), masked=masked, seed=index)
            frame = transmit_frame(spec)
            registers = {MODE: mode_word(modulation, rate)}
            for offset, word in enumerate(tonemap_words(masked)):
                registers[1 + offset] = word
            receiver = receive([frame], registers)

            record = receiver.records[0]
            assert record.closed and record.status == 0
            assert record.control_word == spec.control_word
            assert record.payload == frame.payload
            assert data_bytes(receiver.streams[TAG_PAYLOAD]) == frame.payload
            assert receiver.streams[TAG_PAYLOAD][-1] & LAST_FLAG
            assert data_bytes(receiver.streams[TAG_CONTROL]) == [spec.control_word & 0xFF, spec.control_word >> 8]


def test_payload_length_and_chunks():
    for steps in (42, 63, 84, 126, 127, 128, 168, 189, 191, 192, 252, 378, 1008):
        bits = [random.Random(steps).getrandbits(1) for _ in range(steps - 6)]
        coded = puncture(convolutional_encode(bits + [0] * 6), RATE_HALF)
        decoder = ViterbiDecoder(RATE_HALF)
        early = decoder.feed([60 if bit == 0 else -60 for bit in coded])
        chunks = max(0, steps // 64 - 1)
        assert len(early) == 8 * chunks
        assert decoder.chunks == chunks
        released = early + decoder.finish()
        assert len(released) == payload_byte_count(steps)
        assert released == pack_bits(bits)


# Viterbi against a direct trellis simulation

def direct_outputs(history, bit):
    register = [bit] + history
    taps_first = [1, 0, 1, 1, 0, 1, 1]
    taps_second = [1, 1, 1, 1, 0, 0, 1]
    first = sum(a & b for a, b in zip(register, taps_first)) & 1
    second = sum(a & b for a, b in zip(register, taps_second)) & 1
    return first, second


def direct_state(history):
    return sum(bit << (5 - index) for index, bit in enumerate(history))


def direct_decisions(pairs):
    histories = [[(state >> (5 - index)) & 1 for index in range(6)] for state in range(64)]
    metrics = [0] + [1024] * 63
    decisions = []
    for first, second in pairs:
        arrivals = {}
        for state in range(64):
            for bit in (0, 1):
                expected = direct_outputs(histories[state], bit)
                cost = sum(127 + value if code else 127 - value for code, value in zip(expected, (first, second)))
                following = direct_state([bit] + histories[state][:5])
                arrivals.setdefault(following, {})[state & 1] = metrics[state] + cost
        updated = [0] * 64
        step = 0
        for state, options in arrivals.items():
            if options[1] < options[0]:
                updated[state] = options[1]
                step |= 1 << state
            else:
                updated[state] = options[0]
        metrics = updated
        decisions.append(step)
    return decisions, metrics


def depunctured_pairs(values, rate):
    if rate == RATE_HALF:
        return [(values[index], values[index + 1]) for index in range(0, len(values), 2)]
    pairs = []
    for index in range(0, len(values), 4):
        pairs += [(values[index], values[index + 1]), (values[index + 2], 0), (0, values[index + 3])]
    return pairs


def direct_traceback(decisions):
    state = 0
    bits = []
    for step in reversed(decisions):
        bits.append(state >> 5)
        state = ((state & 31) << 1) | ((step >> state) & 1)
    return bits[::-1]


def test_decisions_match_direct_simulation():
    source = random.Random(77)
    for rate, steps in ((RATE_HALF, 120), (RATE_THREE_QUARTERS, 150)):
        bits = [source.getrandbits(1) for _ in range(steps - 6)] + [0] * 6
        coded = puncture(convolutional_encode(bits), rate)
        values = [max(-127, min(127, round((50 if bit == 0 else -50) + source.gauss(0, 40)))) for bit in coded]
        for index in range(0, len(values), 17):
            values[index] = 0

        decoder = ViterbiDecoder(rate)
        decoder.feed(values)
        expected, metrics = direct_decisions(depunctured_pairs(values, rate))
        assert decoder.decisions == expected
        assert decoder.metrics == [metric & 0x3FFF for metric in metrics]

        noiseless = [60 if bit == 0 else -60 for bit in coded]
        path, _ = direct_decisions(depunctured_pairs(noiseless, rate))
        assert direct_traceback(path) == bits


# frame control

def control_values(code, flips, source):
    values = []
    for index in range(CONTROL_VALUES):
        bit = code[index % 25]
        if index < CONTROL_USED_VALUES and index // 25 < flips.get(index % 25, 0):
            bit ^= 1
        value = (30 if bit == 0 else -30) + source.gauss(0, 12)
        values.append(max(-127, min(127, round(value))) if index < CONTROL_USED_VALUES else 0)
    return values


def wrong_sums(values, code):
    sums = [value for row in control_sums(values) for value in row]
    return sorted(index for index in range(25) if (sums[index] < 0) != bool(code[index]))


def test_frame_control_corrects_one_flipped_bit():
    source = random.Random(5)
    for position in range(25):
        word = source.getrandbits(16)
        code = frame_control_code(word)
        values = control_values(code, {position: 13}, source)
        assert wrong_sums(values, code) == [position]
        assert decode_frame_control(values) == word


def test_frame_control_corrects_weak_flipped_bits():
    source = random.Random(6)
    for trial in range(40):
        word = source.getrandbits(16)
        code = frame_control_code(word)
        count = 2 + trial % 3
        rows = source.sample(range(5), count)
        columns = source.sample(range(5), count)
        flipped = [5 * row + column for row, column in zip(rows, columns)]
        values = control_values(code, {position: 8 for position in flipped}, source)
        assert wrong_sums(values, code) == sorted(flipped)
        assert decode_frame_control(values) == word


def test_frame_control_noise_run():
    run = next(run for run in built_runs() if run.name == "fc_noise")
    for key, frame, _, _ in run.checks:
        record = run.receiver.records[key]
        code = frame_control_code(frame.spec.control_word)
        sums = [value for row in control_sums(record.control_values) for value in row]
        wrong = sum(1 for index in range(25) if (sums[index] < 0) != bool(code[index]))
        assert wrong >= 1
        assert record.control_word == frame.spec.control_word


# FC_ERRORS

def code_grid(word):
    code = frame_control_code(word)
    return [code[5 * row:5 * row + 5] for row in range(5)]


def test_parity_check_of_decisions():
    source = random.Random(9)
    for _ in range(20):
        word = source.getrandbits(16)
        grid = code_grid(word)
        assert not parity_broken(grid)
        assert word_from_decisions(grid) == word
        for position in range(25):
            flipped = [list(row) for row in grid]
            flipped[position // 5][position % 5] ^= 1
            assert parity_broken(flipped)

        # four flips on the corners of a rectangle keep every parity
        rows = source.sample(range(5), 2)
        columns = source.sample(range(5), 2)
        for row in rows:
            for column in columns:
                grid[row][column] ^= 1
        assert not parity_broken(grid)


def test_decisions_cover_every_code_bit():
    source = random.Random(10)
    for _ in range(20):
        word = source.getrandbits(16)
        code = frame_control_code(word)
        values = control_values(code, {}, source)
        assert frame_control_decisions(values) == code_grid(word)
        assert decode_frame_control(values) == word


def failing_frame(word, first_seed):
    seed = make_cases.fc_error_seed(word, first_seed, corrected=False, broken=True)
    return transmit_frame(make_cases.fc_error_spec(word, seed))


def test_fc_errors_counter():
    frames = [failing_frame(0xC0DE, 1300), failing_frame(0x1F2E, 1400)]
    counting = receive(frames)
    counting.count_fc_errors = True
    assert all(record.control_broken for record in counting.records)
    counting.take_command(0x2D01)
    assert data_bytes(counting.streams[TAG_READBACK]) == [FC_ERRORS, 1, 2, 0]

    # without the option register 13 reads 0 as before
    plain = receive(frames)
    plain.take_command(0x2D01)
    assert data_bytes(plain.streams[TAG_READBACK]) == [FC_ERRORS, 1, 0, 0]

    counting.fc_errors = 0xFFFE
    for frame in frames:
        for words in frame_words(frame):
            for word in words:
                counting.take_bin(word)
    assert counting.fc_errors == 0xFFFF
    counting.reset_core()
    assert counting.register_value(FC_ERRORS) == 0


def test_read_behind_word_misses_its_count():
    receiver = receive([failing_frame(0xC0DE, 1300), failing_frame(0x1F2E, 1400)])
    receiver.count_fc_errors = True
    receiver.take_read_behind_word(0x2D01)
    receiver.take_command(0x2D01)
    assert data_bytes(receiver.streams[TAG_READBACK]) == [FC_ERRORS, 1, 1, 0, FC_ERRORS, 1, 2, 0]


def fc_error_reads(run):
    return [words[FC_ERRORS - first] for first, words in readback_packets(run.receiver.streams[TAG_READBACK])
            if first <= FC_ERRORS < first + len(words)]


def test_fc_errors_runs():
    runs = {run.name: run for run in built_runs()}
    assert fc_error_reads(runs["fc_errors_uncorrected"]) == [1, 2, 3, 4, 4]
    assert fc_error_reads(runs["fc_errors_corrected"]) == [0, 0, 0, 0, 1]
    assert fc_error_reads(runs["fc_errors_readback"]) == [1, 1, 2, 2]
    assert fc_error_reads(runs["fc_errors_reset"]) == [1, 2, 0, 1]
    assert fc_error_reads(runs["fc_errors_saturation"]) == [0xFFFE, 0xFFFF, 0xFFFF, 0, 1]

    # words that fail, one of them on a column alone, a wrong word that keeps every parity, and words corrected
    # from several wrong sums
    records = runs["fc_errors_uncorrected"].receiver.records
    assert [record.control_broken for record in records] == [True, True, True, True, False]
    assert not broken_rows(records[3].control_decisions) and broken_columns(records[3].control_decisions)
    assert records[4].control_word != 0x4B4B
    for key, frame, _, check_control in runs["fc_errors_corrected"].checks:
        if check_control:
            code = frame_control_code(frame.spec.control_word)
            assert len(wrong_sums(runs["fc_errors_corrected"].receiver.records[key].control_values, code)) >= 2

    # The held word is the packet's neighbour, so the hold must cover the read header and the word's decoding.
    hold_ns = make_cases.WORD_HOLD_CYCLES * make_cases.CORE_PERIOD_NS
    assert hold_ns > make_cases.WORD_WAIT_CYCLES * make_cases.FE_PERIOD_NS + 200 * make_cases.CORE_PERIOD_NS


def test_base_runs_read_register_13_as_zero():
    for run in built_runs():
        if not run.receiver.count_fc_errors:
            assert set(fc_error_reads(run)) <= {0}, run.name


# noisy payload

def sign_errors(values, bits):
    return sum(1 for value, bit in zip(values, bits) if value and (value < 0) != bool(bit))


def test_noisy_payload_frames():
    decoded_errors = 0
    for run in built_runs():
        for key, frame, _, _ in run.checks:
            if key not in run.noisy:
                continue
            record = run.receiver.records[key]
            coded = puncture(convolutional_encode(frame.payload_bits + [0] * 6), frame.spec.rate)
            values = record.coded_values
            assert len(values) == len(coded), (run.name, key)
            assert sign_errors(values, coded) >= 0.03 * len(values), (run.name, key)
            assert sum(1 for value in values if abs(value) == 127) <= 0.02 * len(values), (run.name, key)
            assert record.control_word == frame.spec.control_word, (run.name, key)

            bits = [(byte >> offset) & 1 for byte in record.payload for offset in range(8)]
            decoded_errors += sum(1 for sent, decoded in zip(frame.payload_bits, bits) if sent != decoded)
    assert decoded_errors > 0


# bin acceptance and status

def test_missing_bin_aborts_at_carrier_zero():
    frame = transmit_frame(FrameSpec(DBPSK, payload_symbols=3, control_word=0x0042, seed=3))
    symbols = frame_words(frame)
    del symbols[6][30]
    receiver = Receiver()
    for words in symbols:
        for word in words:
            receiver.take_bin(word)

    record = receiver.records[0]
    assert record.status == STATUS_ABORTED | STATUS_DROPPED
    assert record.control_word == 0x0042
    assert len(record.payload) == payload_byte_count(42)
    assert receiver.dropped == (CARRIERS - 31) + CARRIERS
    assert receiver.aborts == 1
    assert receiver.frame is None


def test_repeated_and_out_of_range_bins_are_dropped():
    frame = transmit_frame(FrameSpec(DQPSK, payload_symbols=1, control_word=0x7777, seed=4))
    symbols = frame_words(frame)
    for index, distance in enumerate(range(1, 11)):
        words = symbols[1 + index % 5]
        carrier = 20 + 5 * index
        words.insert(carrier + 1, words[carrier - distance + 1] ^ 0xFFF00000)
    symbols[2].insert(10, 0x55 | 0x80)
    receiver = receive([], {MODE: DQPSK})
    for words in symbols:
        for word in words:
            receiver.take_bin(word)

    record = receiver.records[0]
    assert record.status == STATUS_DROPPED
    assert record.payload == frame.payload
    assert receiver.dropped == 11


def test_start_mark_mid_symbol_and_robo_partial():
    first = transmit_frame(FrameSpec(ROBO, payload_symbols=6, control_word=0x0101, amplitude=300, seed=8))
    second = transmit_frame(FrameSpec(ROBO, payload_symbols=4, control_word=0x0202, amplitude=300, seed=9))
    receiver = receive([first], {MODE: ROBO})
    symbols = frame_words(second)
    for words in [symbols[0][:30]] + symbols:
        for word in words:
            receiver.take_bin(word)

    statuses = data_bytes(receiver.streams[TAG_STATUS])
    assert statuses == [STATUS_ROBO_PARTIAL, 0x10 | STATUS_ABORTED, 0x20]
    assert receiver.records[2].payload == second.payload
    assert receiver.frames_started == 3 and receiver.aborts == 1


def test_dropped_counter_saturates():
    receiver = Receiver()
    for _ in range(0x10005):
        receiver.take_bin(0x2A)
    assert receiver.dropped == 0xFFFF
    receiver.take_command(0x2A01)
    assert data_bytes(receiver.streams[TAG_READBACK]) == [DROPPED, 1, 0xFF, 0xFF]


# commands and registers

def test_command_packets():
    receiver = Receiver()
    for word in (0x1002, 0x2001, 0xABCD, 0x3001, 0x1300, 0x1602, 0x0015, 0x1111, 0x1802, 1, 2):
        receiver.take_command(word)
    assert receiver.registers[:8] == [0x2001, 0xABCD, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x0015, 0x1111]

    receiver.take_command(0x2E04)
    receiver.take_command(0x2300)
    stream = receiver.streams[TAG_READBACK]
    assert data_bytes(stream) == [14, 4, 0, 0, 0, 0, 0, 0, 0, 0, 3, 0]
    assert stream[9] & LAST_FLAG and stream[11] == LAST_FLAG


def test_timing_registers_only_before_traffic():
    receiver = Receiver()
    receiver.take_command(0x2802)
    assert data_bytes(receiver.streams[TAG_READBACK]) == [8, 2, 0, 0, 0, 0]
    receiver.take_bin(0x80)
    receiver.take_command(0x2801)
    frame = transmit_frame(FrameSpec(payload_symbols=1, seed=1))
    receiver = receive([frame])
    try:
        receiver.take_command(0x2801)
    except TimingDependent:
        return
    raise AssertionError("DEMAP_MAX read after traffic")


def test_readback_misses_count_of_its_cycle():
    receiver = Receiver()
    receiver.take_bin_meeting_read(0x80, 0x2C01)
    receiver.take_command(0x2C01)
    assert data_bytes(receiver.streams[TAG_READBACK]) == [FRAMES, 1, 0, 0, FRAMES, 1, 1, 0]

    run = next(run for run in built_runs() if run.name == "config")
    frames = [words[-1] for first, words in readback_packets(run.receiver.streams[TAG_READBACK])
              if first + len(words) == FRAMES + 1]
    assert frames[-4:] == [frames[-4], frames[-4], frames[-4] + 2, frames[-4] + 3]


def test_split_packet_applies_to_next_frame():
    old = transmit_frame(FrameSpec(DBPSK, payload_symbols=1, control_word=0x0A0A, seed=21))
    new = transmit_frame(FrameSpec(DQPSK, payload_symbols=1, control_word=0x0B0B, seed=22))
    receiver = Receiver()
    packet = [0x1001, DQPSK]
    receiver.take_command(packet[0])
    symbols = frame_words(old)
    for word in symbols[0][:70]:
        receiver.take_bin(word)
    receiver.take_command(packet[1])
    for words in [symbols[0][70:]] + symbols[1:] + frame_words(new):
        for word in words:
            receiver.take_bin(word)
    assert receiver.records[0].payload == old.payload
    assert receiver.records[1].payload == new.payload


# resets

def test_frontend_reset_closes_frame():
    frame = transmit_frame(FrameSpec(DQPSK, RATE_THREE_QUARTERS, payload_symbols=2, control_word=0x1234, seed=31))
    receiver = receive([], {MODE: DQPSK | 0x10, SHIFT: 20})
    symbols = frame_words(frame)
    for words in symbols[:6] + [symbols[6][:40]]:
        for word in words:
            receiver.take_bin(word)
    receiver.reset_frontend()

    record = receiver.records[0]
    assert record.status == STATUS_ABORTED
    assert record.control_word == 0x1234
    assert len(record.payload) == payload_byte_count(126)
    assert receiver.registers[MODE] == DQPSK | 0x10


def test_core_reset_marks_epoch():
    frame = transmit_frame(FrameSpec(payload_symbols=1, seed=41))
    receiver = receive([frame], {MODE: 0x0001, SHIFT: 0x0015})
    receiver.reset_core()
    assert receiver.registers == list(REGISTER_RESET)
    assert all(stream[-1] == EPOCH_MARK for stream in receiver.streams)
    receiver.take_command(0x2A03)
    assert data_bytes(receiver.streams[TAG_READBACK]) == [DROPPED, 3, 0, 0, 0, 0, 0, 0]


# generated runs

def test_event_rules_hold():
    for run in built_runs():
        assert make_cases.check_event_rules(run.events) is None, run.name


def test_event_rules_catch_violations():
    frame = frame_words(transmit_frame(FrameSpec(seed=51)))
    events = [(make_cases.EVENT_BIN << 60) | word for word in frame[0][:30]]
    reset = (make_cases.EVENT_RESET << 60) | (make_cases.RESET_FRONTEND << 32) | 400
    assert make_cases.check_event_rules(events + [reset]) is not None

    header = (make_cases.EVENT_COMMAND << 60) | 0x1001
    data = (make_cases.EVENT_COMMAND << 60) | 0x0001
    assert make_cases.check_event_rules(events + [header, data]) is not None
    assert make_cases.check_event_rules([header] + events + [data]) is not None
    assert make_cases.check_event_rules([header, data] + events) is None

    check = (make_cases.EVENT_REGISTER_RANGE << 60) | (DECODE_MAX << 32)
    assert make_cases.check_event_rules([header, check, data]) is not None


def test_issue_cases_present():
    runs = {run.name: run for run in built_runs()}

    frontend = runs["reset_frontend"].receiver.records
    assert frontend[0].status & STATUS_ABORTED and frontend[0].payload
    assert frontend[1].status == 0 and frontend[1].number == 1 and runs["reset_frontend"].checks[1][1].payload == frontend[1].payload

    errors = runs["errors"].receiver.records
    assert errors[1].status == STATUS_ABORTED | STATUS_DROPPED and errors[1].payload

    held = [record for record in runs["backpressure"].receiver.records[2:5]]
    assert all(record.status == 0 and record.control_word is not None for record in held)


def test_timing_and_stall_checks_present():
    runs = {run.name: run for run in built_runs()}

    # the second slot runs on the other decoder timer and is longer than the first
    events = [make_cases.decode_event(event) for event in runs["dqpsk"].events]
    minimums = [low >> 16 for kind, index, low in events
                if kind == make_cases.EVENT_REGISTER_RANGE and index == DECODE_MAX]
    assert len(minimums) == 2 and minimums[0] < minimums[1]

    # enough start bins follow the count for one of them to find bin_ready low
    events = [make_cases.decode_event(event) for event in runs["backpressure"].events]
    first = next(place for place, event in enumerate(events) if event[0] == make_cases.EVENT_STALL_COUNT)
    starts = 0
    for kind, _, word in events[first + 1:]:
        if kind != make_cases.EVENT_BIN or word & 0xFF != 0x80:
            break
        starts += 1
    assert starts > events[first][1]


def test_transmitted_frames_decode_in_runs():
    for run in built_runs():
        for key, frame, check_payload, check_control in run.checks:
            record = run.receiver.records[key]
            if check_control:
                assert record.control_word == frame.spec.control_word, (run.name, key)
            if check_payload:
                assert record.payload == frame.payload, (run.name, key)


def readback_packets(stream):
    data = data_bytes(stream)
    packets = []
    while data:
        first, count = data[0], data[1]
        words = [data[2 + 2 * index] | data[3 + 2 * index] << 8 for index in range(count)]
        packets.append((first, words))
        data = data[2 + 2 * count:]
    return packets


def test_errors_run_saturates_dropped():
    run = next(run for run in built_runs() if run.name == "errors")
    events = [make_cases.decode_event(event) for event in run.events]
    assert any(kind == make_cases.EVENT_REPEAT and count > 0xFFFF for kind, count, _ in events)
    packets = readback_packets(run.receiver.streams[TAG_READBACK])
    dropped = [words[0] for first, words in packets if first == DROPPED]
    assert dropped[0] < 0xFFFF and dropped[-2:] == [0xFFFF, 0xFFFF]
    assert run.receiver.records[-1].status & STATUS_DROPPED


def test_run_lengths():
    for run in built_runs():
        assert 10000 <= run.estimate_cycles() <= 150000, run.name
        assert run.estimate_cycles() + run.held_cycles() <= 155000, run.name
    base = [run for run in built_runs() if not run.receiver.count_fc_errors]
    change = [run for run in built_runs() if run.receiver.count_fc_errors]
    assert len(base) == len(make_cases.RUNS) and len(change) == len(make_cases.ECO1_RUNS)
    assert sum(run.estimate_cycles() + run.held_cycles() for run in base) <= 600000
    assert sum(run.estimate_cycles() + run.held_cycles() for run in change) <= 150000


def test_case_file_format():
    run = built_runs()[0]
    with tempfile.TemporaryDirectory() as folder:
        make_cases.write_run(run, folder)
        with open(os.path.join(folder, run.name, "events.hex")) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == make_cases.HEADER
        assert all(len(line) == 16 and int(line, 16) >= 0 for line in lines[1:])
        assert lines[-1] == "0" * 16
        for tag in range(4):
            with open(os.path.join(folder, run.name, f"exp_tag{tag}.hex")) as handle:
                lines = handle.read().splitlines()
            assert lines[0] == make_cases.HEADER and lines[1] == "E00" and lines[-1] == "FFF"
            assert all(len(line) == 3 and int(line, 16) < 0x200 or line in ("E00", "FFF") for line in lines[1:])


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
