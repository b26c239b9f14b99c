"""Self checks of the encoder model and the decoder: python3 model/test_model.py"""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sldc_model as model
from decoder import DecodeError, Decoder, decode
from gen_cases import Source, written_records

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def run(beats, block_bytes=model.BLOCK_BYTES):
    encoder = model.Encoder(block_bytes)
    output = encoder.feed(beats)
    return encoder, output, decode(output)


def records_of(events):
    return [value for kind, value in events if kind == "record"]


def payload(output):
    """Bytes of the record packets, in order."""
    out = bytearray()
    for user, _, keep, data in output:
        if not user:
            out += data.to_bytes(4, "little")[:bin(keep).count("1")]
    return bytes(out)


def bits_to_bytes(text, boundary=32):
    text = text.replace(" ", "")
    text += "0" * (-len(text) % boundary)
    return bytes(int(text[index:index + 8], 2) for index in range(0, len(text), 8))


# Hand-coded streams
RESET1 = "111111111 0101"
RESET2 = "111111111 0110"
SCHEME2 = "111111111 0010"
END = "111111111 0100"


def literal(value):
    return "0 " + format(value, "08b")


@test
def one_byte_record():
    _, output, _ = run([model.command_beat(3)] + model.record_beats(b"a"))
    assert output[0] == (1, 1, 0xF, 0xC0000000)
    assert output[1:] == [(0, 0, 0xF, 0xFE87A9FF), (0, 1, 0xF, 0x00000080)], output


@test
def copy_of_three():
    _, output, _ = run([model.command_beat(3)] + model.record_beats(b"abcabc"))
    expected = RESET1 + "".join(literal(value) for value in b"abc") + "1 01 0000000000" + END
    assert payload(output) == bits_to_bytes(expected)


@test
def empty_records():
    # No packet and no count, and Reset 1 stays due for the next record
    beats = [model.command_beat(3), (0, 1, 0, 0), (0, 0, 0, 0), (0, 1, 0, 0), model.command_beat(2, 1)]
    _, output, events = run(beats + model.record_beats(b"a") + [(0, 1, 0, 0), model.command_beat(2, 1)])
    assert output[1] == (1, 1, 0xF, 0x01000000), output
    assert payload(output) == bits_to_bytes(RESET1 + literal(ord("a")) + END)
    assert output[-1] == (1, 1, 0xF, 0x01000001), output
    assert records_of(events) == [b"a"]


@test
def reset2_starts_scheme2_record():
    # Noise without candidates costs 9 bits a byte in Scheme 1 and 8 in Scheme 2
    data = Source(9).noise(model.BLOCK_BYTES)
    encoder, output, events = run([model.command_beat(3)] + model.record_beats(data))
    assert encoder.block_log[0][4] == 2
    body = "".join(format(value, "08b") + ("0" if value == 0xFF else "") for value in data)
    assert payload(output) == bits_to_bytes(RESET2 + body + END)
    assert records_of(events) == [data]


@test
def reset_then_one_symbol_record():
    # A one-byte record in Scheme 2 carries Reset 2, its byte and End of Record
    encoder = model.Encoder()
    encoder.scheme = 2
    writer = model.BitWriter()
    assert encoder.emit(b"\x41", [0], [0], [0], 9, 8, writer) == 1
    assert "".join(map(str, writer.bits)) == RESET2.replace(" ", "") + "01000001"
    assert not encoder.reset_due


@test
def overlapping_run():
    # Position 1 has the run at distance 1 up to the block end, a 23-bit pointer
    size = model.BLOCK_BYTES
    _, output, _ = run([model.command_beat(3)] + model.record_beats(bytes(size)))
    expected = RESET1 + literal(0) + "1 1111 " + format(size - 1 - 32, "08b") + " 0000000000" + END
    assert payload(output) == bits_to_bytes(expected)


@test
def scheme2_stuffing():
    encoder = model.Encoder()
    encoder.scheme, encoder.reset_due = 2, False
    writer = model.BitWriter()
    encoder.emit(b"\xff\x01", [0, 0], [0, 0], [0, 0], 18, 17, writer)
    assert "".join(map(str, writer.bits)) == "111111110" + "00000001"


@test
def switch_threshold():
    for scheme, s1_cost, s2_cost, after in [(1, 13 + 100, 100, 1), (1, 14 + 100, 100, 2),
                                            (2, 100, 113, 2), (2, 100, 114, 1)]:
        encoder = model.Encoder()
        encoder.scheme, encoder.reset_due = scheme, False
        writer = model.BitWriter()
        assert encoder.emit(b"", [], [], [], s1_cost, s2_cost, writer) == int(after != scheme)
        assert len(writer.bits) == 13 * (after != scheme)
        assert encoder.scheme == after, (scheme, s1_cost, s2_cost)
    encoder = model.Encoder()
    encoder.scheme, encoder.control = 2, 0
    encoder.emit(b"", [], [], [], 500, 100, model.BitWriter())
    assert encoder.scheme == 1


@test
def cost_ties():
    # Two literals cost 18 and a pointer of 2 costs 13
    choices, cost = model.Encoder.cost([2, 0])
    assert choices == [2, 0] and cost == 13
    # Length 3 and length 2 plus a literal: the longer wins at equal cost
    choices, cost = model.Encoder.cost([3, 0, 0])
    assert choices[0] == 3 and cost == 13
    # The L'(i) term itself, then a band edge that leads into a longer match
    choices, cost = model.Encoder.cost([5, 0, 0, 0, 2, 0])
    assert choices[0] == 5 and cost == 15 + 9, (choices, cost)
    choices, cost = model.Encoder.cost([6, 0, 0, 0, 4, 0, 0, 0])
    assert choices[0] == 4 and cost == 15 + 15, (choices, cost)
    # Lengths between band edges other than L'(i) are not tried
    # (length 5 would reach the match at 5 for 30 bits)
    choices, cost = model.Encoder.cost([7, 0, 0, 0, 0, 6, 0, 0, 0, 0, 0])
    assert choices[0] == 4 and cost == 15 + 9 + 15, (choices, cost)


@test
def commands_and_registers():
    beats = [model.command_beat(2, 0), model.command_beat(3), model.command_beat(1, 0, 0),
             model.command_beat(2, 0), model.command_beat(1, 2, 7), model.command_beat(2, 9),
             model.command_beat(0x55)]
    record = model.record_beats(b"x" * 20)
    beats += record[:2] + [model.command_beat(2, 2), model.command_beat(2, 1)] + record[2:]
    beats += [model.command_beat(2, 1), model.command_beat(2, 2)]
    _, output, events = run(beats)
    answers = [value for kind, value in events if kind == "answer"]
    assert answers == [0x00000001, 0x00000000, 0xEE000002, 0xEE000002, 0xEE000002,
                       0x02000014, 0xEE000001, 0x01000001, 0x02000014], [hex(a) for a in answers]


@test
def discard_until_start():
    beats = model.record_beats(b"lost") + [model.command_beat(2, 2), model.command_beat(3)]
    beats += model.record_beats(b"kept") + [model.command_beat(2, 2), model.command_beat(2, 1)]
    _, _, events = run(beats)
    assert records_of(events) == [b"kept"]
    assert [value for kind, value in events if kind == "answer"] == [0x02000000, 0x02000004, 0x01000001]


@test
def core_reset_restarts():
    source = Source(5)
    data = source.text(400)
    encoder = model.Encoder()
    encoder.feed([model.command_beat(3)] + model.record_beats(data))
    first = list(encoder.output)
    encoder.core_reset()
    encoder.output = encoder.output[-1:]
    encoder.feed([model.command_beat(3)] + model.record_beats(data))
    assert encoder.output == first


@test
def round_trip_random():
    checked = 0
    for seed in range(60):
        rng = random.Random(seed)
        source = Source(1000 + seed)
        beats = [model.command_beat(3)]
        for _ in range(rng.randint(1, 8)):
            kind = rng.choice(["text", "table", "noise", "zeros", "alphabet", "run", "mixed"])
            size = rng.choice([0, 1, 2, 3, 4, 5, 63, 64, 65, 66, 127, 128, 129, rng.randint(0, 1500)])
            if kind == "zeros":
                data = bytes(size)
            elif kind == "alphabet":
                data = source.small_alphabet(size, rng.randint(1, 8))
            elif kind == "run":
                data = bytes([rng.randrange(256)]) * size
            else:
                data = getattr(source, kind)(size)
            pattern = rng.choice([(0xF,), (0x1,), (0x5, 0x0, 0xA), (0x7, 0xE, 0x0), (0x8, 0x3)])
            beats += model.record_beats(data, pattern, filler=rng.randrange(1 << 32))
            if rng.random() < 0.3:
                beats.append(model.command_beat(2, rng.randrange(5)))
            if rng.random() < 0.2:
                beats.append(model.command_beat(1, 0, rng.randrange(2)))
        block_bytes = rng.choice([48, 64, 96, 1, 5])
        _, output, events = run(beats, block_bytes)
        assert records_of(events) == written_records(beats), seed
        assert all(keep == 0xF for _, _, keep, _ in output), seed
        checked += 1
    assert checked == 60


@test
def round_trip_cases():
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name[:-7] for name in os.listdir(case_dir) if name.endswith(".in.hex"))
    assert names, "no cases in tests/cases"
    for name in names:
        beats = model.read_hex(os.path.join(case_dir, name + ".in.hex"))
        expected = model.read_hex(os.path.join(case_dir, name + ".out.hex"))
        _, output, events = run(beats)
        assert output == expected, f"{name}: model output differs from the case file"
        assert all(keep == 0xF for _, _, keep, _ in expected), f"{name}: expected beat without tkeep 0xF"
        assert records_of(events) == written_records(beats), name


@test
def cases_current():
    import gen_cases
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for case in gen_cases.CASES:
        beats = case()[0]
        stored = model.read_hex(os.path.join(case_dir, case.__name__ + ".in.hex"))
        assert beats == stored, f"{case.__name__}: case file differs from its generator"


@test
def cycle_model_packets():
    import cycles
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("commands", "partial_keep", "short_records", "scheme_edges"):
        beats = model.read_hex(os.path.join(case_dir, name + ".in.hex"))
        _, outputs, _ = cycles.simulate(beats)
        packets = sum(1 for user, last, _, _ in model.encode(beats)[1:] if last)
        assert len(outputs) == packets, (name, len(outputs), packets)


@test
def throughput_table_current():
    import cycles
    text, rows = cycles.table_text()
    with open(cycles.TABLE) as handle:
        assert handle.read() == text, "throughput table differs from model/cycles.py"
    rates = {label: result for label, result in rows}
    assert rates["records of 4,096 bytes"]["bytes_per_1000"] == 1000.0
    assert rates["records of 4,096 bytes"]["longest_gap"] == 4
    assert rates["workload, records of 2 to 6 KB"]["bytes_per_1000"] == 1000.0
    assert rates["records of 1 byte"]["records_per_1000"] == 1000.0
    assert rates["records of 65 bytes"]["bytes_per_1000"] == 1000.0


# Latency at an idle encoder against the interface document's figures (section Latency)
ANSWER_CYCLES = 27


# Records from BLOCK_BYTES + 2 bytes have a first-beat rule only; their tlast is in the table alone.
def interface_figures(length, block_bytes=model.BLOCK_BYTES):
    first_block = min(length, block_bytes)
    first = 3 * first_block + 25 + min(length - first_block, 2)
    if length <= block_bytes:
        tlast = (7 * length + 1) // 2 + 24
        return first, tlast, tlast + 31 - 24 - 4 * ((length + 3) // 4)
    return first, None, None


def latency_misses(rows):
    misses = []
    for label, first, last, tail in rows:
        if label == "empty record":
            if tail is not None:
                misses.append(f"{label}: output after {tail} cycles, none in the interface document")
            continue
        if first is None:
            want = (None, None, ANSWER_CYCLES)
        else:
            want = interface_figures(int(label.split()[3]))
        for name, got, expected in zip(("first beat", "tlast from first byte", "tlast from last beat"),
                                       (first, last, tail), want):
            if expected is not None and got != expected:
                misses.append(f"{label}: {name} after {got} cycles, {expected} in the interface document")
    return misses


@test
def latency_reference_records_find_nothing():
    import cycles
    for length in cycles.REFERENCE_LENGTHS:
        data = cycles.reference_record(length)
        trace = []
        model.Encoder(trace=trace).feed([model.command_beat(3)] + model.record_beats(data))
        assert 0xFF not in data and all(not row[2] for _, rows, *_ in trace for row in rows), length
        assert length < 14 or trace[0][5] == 2, length


@test
def latency_matches_interface():
    import cycles
    rows = cycles.latency_rows()
    assert len(rows) == 2 + len(cycles.REFERENCE_LENGTHS)
    misses = latency_misses(rows)
    assert not misses, "\n".join(misses)


@test
def latency_table_current():
    import cycles
    with open(cycles.LATENCY_TABLE) as handle:
        assert handle.read() == cycles.latency_text()[0], "latency table differs from model/cycles.py"


@test
def latency_check_sees_late_output():
    import cycles
    saved = cycles.FIFO_LATENCY
    cycles.FIFO_LATENCY = saved + 1
    try:
        misses = latency_misses(cycles.latency_rows())
    finally:
        cycles.FIFO_LATENCY = saved
    assert any(miss.startswith("read command") for miss in misses), misses
    assert any("first beat" in miss for miss in misses), misses
    assert any("tlast from first byte" in miss for miss in misses), misses


# The cycle model's own checks, each seen to fail once
@test
def cycle_model_sees_table_collision():
    import cycles

    class NoWait(cycles.Core):
        def may_read(self, entry):
            return True

    try:
        cycles.simulate(cycles.short_and_full(cycles.model.BLOCK_BYTES), core=NoWait)
    except RuntimeError as error:
        assert "read and written" in str(error), error
    else:
        raise AssertionError("an emitter that ignores the comparator's writes was not caught")


@test
def cycle_model_sees_deadlock():
    import cycles

    class Stuck(cycles.Core):
        def may_read(self, entry):
            return False

    try:
        cycles.simulate(cycles.short_stream(65, count=10), core=Stuck)
    except cycles.Deadlock as deadlock:
        assert any("emitter waits" in wait for wait in deadlock.waits), deadlock
    else:
        raise AssertionError("an emitter that never reads was not caught")


# The decoder's checks, each seen to fail on a bad stream
def expect_failure(output, words):
    try:
        events = decode(output)
    except DecodeError as error:
        return str(error)
    raise AssertionError(f"decoder accepted a bad stream ({words}): {events}")


def stream_of(bits):
    data = bits_to_bytes(bits)
    return [(1, 1, 0xF, 0xC0000000)] + model.packet_beats(data, 0)


@test
def decoder_rejects_copy_past_history():
    good = RESET1 + "".join(literal(value) for value in b"abc") + "1 01 0000000000" + END
    assert records_of(decode(stream_of(good))) == [b"abcabc"]
    message = expect_failure(stream_of(good.replace("1 01 0000000000", "1 01 0000000101")),
                             "address 5, three bytes written")
    assert "distance 1022" in message, message


@test
def decoder_rejects_distance_zero():
    bad = RESET1 + "".join(literal(value) for value in b"abc") + "1 01 0000000011" + END
    assert "distance 0" in expect_failure(stream_of(bad), "address of the next byte")


@test
def decoder_rejects_copy_before_reset1():
    bad = "1 00 0000000000" + END
    expect_failure(stream_of(bad), "no Reset 1")


@test
def decoder_takes_reset2():
    good = RESET2 + format(ord("a"), "08b") + "11111111" + "0" + END
    assert records_of(decode(stream_of(good))) == [b"a\xff"]


@test
def decoder_rejects_control_before_control():
    # Reset 1 and Scheme 2 in front of the first data symbol
    bad = RESET1 + SCHEME2 + format(ord("a"), "08b") + END
    message = expect_failure(stream_of(bad), "Reset 1 then Scheme 2")
    assert "Reset 1 at bit 0 is followed by a control symbol" in message, message
    good = RESET1 + literal(ord("a")) + END
    message = expect_failure(stream_of(good) + model.packet_beats(bits_to_bytes(SCHEME2 + END), 0),
                             "Scheme 2 then End of Record")
    assert "Scheme 2 at bit 0 is followed by a control symbol" in message, message


@test
def decoder_rejects_end_without_data():
    message = expect_failure(stream_of(RESET1 + END), "Reset 1 then End of Record")
    assert "followed by a control symbol" in message, message
    good = RESET1 + literal(ord("a")) + END
    message = expect_failure(stream_of(good) + model.packet_beats(bits_to_bytes(END), 0), "End of Record alone")
    assert "End of Record without a data symbol" in message, message


@test
def decoder_rejects_framing():
    good = stream_of(RESET1 + literal(65) + END)
    bad = list(good)
    bad[1] = (0, bad[1][1], 0x7, bad[1][3])
    expect_failure(bad, "short beat inside a packet")
    # 35 bits, the pad to the word's end, then a word of zeros
    message = expect_failure(stream_of(RESET1 + literal(65) + END + "0" * 29 + "0" * 32), "word after the pad")
    assert "1 word after the pad" in message, message
    expect_failure(stream_of(RESET1 + literal(65) + "111111111 0111"), "unknown control code")


# Record end: End of Record, then zero bits to the next 32-bit boundary
def record_output(data):
    return run([model.command_beat(3)] + model.record_beats(data))[1]


def kept_bytes(beats):
    """What a formatter that honours tkeep passes on."""
    return b"".join(data.to_bytes(4, "little")[:bin(keep).count("1")] for _, _, keep, data in beats)


def byte_boundary_packet(beats):
    """A record packet as release 1.0 gave it, its last beat cut to End of Record's byte boundary.

    End of Record's code 0100 is followed by zero bits only, so it ends three bits after the
    packet's last 1 bit.
    """
    bits = "".join(format(byte, "08b") for byte in kept_bytes(beats))
    used = (bits.rindex("1") + 3 + 7) // 8
    cut = []
    for index, (user, _, _, data) in enumerate(beats):
        lanes = min(4, used - 4 * index)
        if lanes <= 0:
            break
        cut.append((user, 0, (1 << lanes) - 1, data & ((1 << 8 * lanes) - 1)))
    cut[-1] = (cut[-1][0], 1, cut[-1][2], cut[-1][3])
    return cut


def with_bit_set(beats, bit):
    beats = list(beats)
    user, last, keep, data = beats[bit // 32]
    beats[bit // 32] = (user, last, keep, data | 1 << (bit % 32 // 8 * 8 + 7 - bit % 8))
    return beats


@test
def decoder_takes_padded_record():
    # Reset 1, a literal per byte and End of Record: 26 + 9n bits
    assert record_output(b"") == [(1, 1, 0xF, 0xC0000000)]
    for data in (b"a", b"ab", b"abc", b"abcd", b"abcde"):
        output = record_output(data)
        assert all(keep == 0xF for _, _, keep, _ in output), data
        assert len(output) - 1 == (26 + 9 * len(data) + 31) // 32, (data, output)
        assert records_of(decode(output)) == [data]
        assert Decoder().record(payload(output)) == data


@test
def decoder_rejects_byte_boundary_keep():
    release_1_0 = [(0, 0, 0xF, 0xFE87A9FF), (0, 1, 0x1, 0x00000080)]
    for data, keep in ((b"a", 0x1), (b"ab", 0x3), (b"abc", 0x7)):
        output = record_output(data)
        cut = output[:1] + byte_boundary_packet(output[1:])
        assert cut[-1][2] == keep and len(cut) == len(output), (data, cut)
        assert data != b"a" or cut[1:] == release_1_0, cut
        message = expect_failure(cut, f"last beat tkeep {keep:X}")
        assert "tkeep" in message and "pad" in message, message


@test
def decoder_rejects_short_packet():
    for data, short in ((b"a", 24), (b"ab", 16), (b"abc", 8)):
        packet = kept_bytes(byte_boundary_packet(record_output(data)[1:]))
        try:
            Decoder().record(packet)
        except DecodeError as error:
            assert f"{short} bits short of the 32-bit boundary" in str(error), error
        else:
            raise AssertionError(f"decoder accepted a packet of {len(packet)} bytes")


@test
def decoder_rejects_pad_one():
    output = record_output(b"a")
    for bit in (35, 40, 63):
        message = expect_failure(output[:1] + with_bit_set(output[1:], bit), f"pad bit {bit} set")
        assert f"pad bit {bit} after End of Record is 1" in message, message


@test
def decoder_rejects_word_after_pad():
    output = record_output(b"a")
    user, _, keep, data = output[-1]
    longer = output[:-1] + [(user, 0, keep, data), (0, 1, 0xF, 0)]
    message = expect_failure(longer, "zero word after the pad")
    assert "1 word after the pad" in message, message


@test
def decoder_sees_corruption():
    source = Source(77)
    data = source.text(3000)
    _, output, _ = run([model.command_beat(3)] + model.record_beats(data))
    rng = random.Random(3)
    caught = 0
    for _ in range(40):
        bad = list(output)
        index = rng.randrange(1, len(bad))
        user, last, keep, word = bad[index]
        bad[index] = (user, last, keep, word ^ (1 << rng.randrange(8 * bin(keep).count("1"))))
        try:
            if records_of(decode(bad)) != [data]:
                caught += 1
        except DecodeError:
            caught += 1
    assert caught == 40, caught


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print(f"pass  {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL  {function.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
