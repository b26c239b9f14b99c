"""Reference model of the sldc_enc encoder, from input beats to output beats."""

import sys

BLOCK_BYTES = 48
ENGINES = 12
LEAD = 4
WINDOW = 1024
MAX_DISTANCE = WINDOW - 1
FIRST_POSITION = 1024
HEAD_WORDS = 256
SWITCH_BITS = 13
COUNTER_MASK = 0xFFFFFF

CODE_SCHEME1 = 0b0001
CODE_SCHEME2 = 0b0010
CODE_END_OF_RECORD = 0b0100
CODE_RESET1 = 0b0101
CODE_RESET2 = 0b0110

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
OPCODE_START = 0x03
OPCODE_ERROR = 0xEE

ADDRESS_CONTROL = 0x00
ADDRESS_RECORDS = 0x01
ADDRESS_BYTES = 0x02
ADDRESS_CUTS = 0x03

ERROR_SECOND_COMMAND = 1
ERROR_BAD_COMMAND = 2

RESET_NOTICE = 0xC0000000
END_MARK = 0x3FFFFFFFFF

# Lengths the cost unit tries, besides L'(i) itself
BAND_EDGES = (2, 3, 4, 7, 8, 15, 16, 31, 32)


def copy_field(length):
    """Match count field of a copy pointer as (value, bit count)."""
    if length in (2, 3):
        return length - 2, 2
    if 4 <= length <= 7:
        return 0b10 << 2 | (length - 4), 4
    if 8 <= length <= 15:
        return 0b110 << 3 | (length - 8), 6
    if 16 <= length <= 31:
        return 0b1110 << 4 | (length - 16), 8
    if 32 <= length <= 271:
        return 0b1111 << 8 | (length - 32), 12
    raise ValueError(f"copy length {length} out of range")


def copy_pointer_bits(length):
    return 1 + copy_field(length)[1] + 10


def hash3(first, second, third):
    def rotl(value, count):
        return ((value << count) | (value >> (8 - count))) & 0xFF
    return first ^ rotl(second, 3) ^ rotl(third, 6)


def beat_word(user, last, keep, data):
    return (user & 1) << 37 | (last & 1) << 36 | (keep & 0xF) << 32 | (data & 0xFFFFFFFF)


def split_beat(word):
    return (word >> 37) & 1, (word >> 36) & 1, (word >> 32) & 0xF, word & 0xFFFFFFFF


def read_hex(path):
    """Beats of a case file as (user, last, keep, data), up to the end mark."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word == END_MARK:
                return beats
            beats.append(split_beat(word))
    raise ValueError(f"{path}: no end mark")


def write_hex(path, beats, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for beat in beats:
            handle.write(f"{beat_word(*beat):010X}\n")
        handle.write(f"{END_MARK:010X}\n")


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def control(self, code):
        self.put(0x1FF, 9)
        self.put(code, 4)

    def pad(self, boundary):
        self.bits.extend([0] * (-len(self.bits) % boundary))

    def to_bytes(self):
        bits = self.bits + [0] * (-len(self.bits) % 8)
        out = bytearray()
        for start in range(0, len(bits), 8):
            value = 0
            for bit in bits[start:start + 8]:
                value = value << 1 | bit
            out.append(value)
        return bytes(out)


def packet_beats(payload, user):
    """Beats of a packet of whole words, tkeep 0xF on each."""
    if not payload or len(payload) % 4:
        raise ValueError(f"packet of {len(payload)} bytes is not a whole number of words")
    beats = []
    for start in range(0, len(payload), 4):
        data = int.from_bytes(payload[start:start + 4], "little")
        beats.append((user, int(start + 4 == len(payload)), 0xF, data))
    return beats


class Engine:
    __slots__ = ("busy_until", "distance", "block")

    def __init__(self):
        self.busy_until = 0
        self.distance = 0
        self.block = -1


class Stats:
    def __init__(self):
        self.positions = 0
        self.candidates = 0
        self.allocated = 0
        self.covered = 0
        self.covered_lost = 0
        self.cuts = 0
        self.cut_lost = 0
        self.stale_candidates = 0
        self.blocks = 0
        self.scheme2_blocks = 0
        self.record_bytes_out = 0


class Encoder:
    """Timing-free model of the core: feed beats, collect output beats."""

    def __init__(self, block_bytes=BLOCK_BYTES, trace=None, items=None):
        if not 1 <= block_bytes <= 96:
            raise ValueError("block_bytes out of range")
        self.block_bytes = block_bytes
        self.trace = trace
        self.items = items
        self.output = []
        self.stats = Stats()
        self.block_log = []
        self.core_reset()

    # Core reset
    def core_reset(self):
        self.head = [0] * HEAD_WORDS
        self.head_age = [(None, None)] * HEAD_WORDS
        self.history = bytearray()
        self.engines = [Engine() for _ in range(ENGINES)]
        self.block_number = 0
        self.scheme = 1
        self.reset_due = True
        self.control = 1
        self.records = 0
        self.bytes_taken = 0
        self.cuts = 0
        self.discard = True
        self.record = bytearray()
        self.record_open = False
        self.held = None
        self.held_dropped = False
        self.output.append((1, 1, 0xF, RESET_NOTICE))

    # Framer
    def beat(self, user, last, keep, data):
        if user:
            if self.record_open:
                if self.held is None:
                    self.held = data
                else:
                    self.held_dropped = True
            else:
                self.command(data)
            return

        if self.discard:
            return
        for lane in range(4):
            if keep >> lane & 1:
                self.record.append(data >> (8 * lane) & 0xFF)
                self.bytes_taken = (self.bytes_taken + 1) & COUNTER_MASK
        if self.record:
            self.record_open = True
        if not last:
            return

        self.encode_record(bytes(self.record))
        self.record = bytearray()
        self.record_open = False
        if self.held is not None:
            self.command(self.held)
            self.held = None
        if self.held_dropped:
            self.answer(OPCODE_ERROR << 24 | ERROR_SECOND_COMMAND)
            self.log_item(("token", 1))
            self.held_dropped = False

    def feed(self, beats):
        for beat in beats:
            self.beat(*beat)
        return self.output

    # Commands
    def answer(self, word):
        self.output.append((1, 1, 0xF, word))

    def log_item(self, item):
        if self.items is not None:
            self.items.append(item)

    def command(self, word):
        answers = len(self.output)
        self.execute(word)
        self.log_item(("token", len(self.output) - answers))

    def execute(self, word):
        opcode = word >> 24 & 0xFF
        address = word >> 16 & 0xFF
        data = word & 0xFFFF
        registers = {
            ADDRESS_CONTROL: self.control,
            ADDRESS_RECORDS: self.records,
            ADDRESS_BYTES: self.bytes_taken,
            ADDRESS_CUTS: self.cuts,
        }
        if opcode == OPCODE_WRITE and address == ADDRESS_CONTROL:
            self.control = data & 1
        elif opcode == OPCODE_READ and address in registers:
            self.answer(address << 24 | registers[address])
        elif opcode == OPCODE_START:
            self.discard = False
        else:
            self.answer(OPCODE_ERROR << 24 | ERROR_BAD_COMMAND)

    # Record packet
    # An empty record gives no packet and is not counted, because a record holds at least one
    # byte and End of Record must follow a Data Symbol. A reset stays due across it.
    def encode_record(self, data):
        if not data:
            self.log_item(("empty", 0, 0))
            return
        writer = BitWriter()
        for start in range(0, len(data), self.block_bytes):
            end = min(start + self.block_bytes, len(data))
            first_bit = len(writer.bits) if start else 0
            leading = self.encode_block(data, start, end, writer)
            if end == len(data):
                writer.control(CODE_END_OF_RECORD)
            self.log_item(("block", end - start, end == len(data), len(writer.bits) - first_bit, leading))

        # The pad after End of Record belongs to the packet
        writer.pad(32)
        payload = writer.to_bytes()
        self.output.extend(packet_beats(payload, 0))
        self.records = (self.records + 1) & COUNTER_MASK
        self.stats.record_bytes_out += len(payload)

    # Block through candidate unit, comparator, cost unit and emitter
    def encode_block(self, record, start, end, writer):
        count = end - start
        base = len(self.history)
        self.history.extend(record[start:end])
        block_id = self.block_number
        self.block_number += 1
        self.stats.blocks += 1

        lengths = [0] * count
        addresses = [0] * count
        rows = [] if self.trace is not None else None
        for offset in range(count):
            index = base + offset
            position = (FIRST_POSITION + index) & 0xFFFF
            distances = self.candidates(record, start + offset, index, position)
            outcomes = [self.compare(index, base + count, distance, block_id) for distance in distances]
            results = [result for result, _ in outcomes]

            best_length, best_distance = 0, 0
            for distance, result in zip(distances, results):
                if result > best_length or (result == best_length and best_length and distance < best_distance):
                    best_length, best_distance = result, distance
            address = (position - best_distance) % WINDOW
            if offset and lengths[offset - 1] - 1 > best_length:
                lengths[offset] = lengths[offset - 1] - 1
                addresses[offset] = (addresses[offset - 1] + 1) % WINDOW
            else:
                lengths[offset] = best_length
                addresses[offset] = address

            for distance, (_, outcome) in zip(distances, outcomes):
                if outcome == "covered":
                    true_length = self.true_length(index, base + count, distance)
                    if true_length >= 2 and true_length > lengths[offset]:
                        self.stats.covered_lost += 1
            if rows is not None:
                rows.append((position, record[start + offset], distances, results,
                             lengths[offset], addresses[offset]))
            self.stats.positions += 1

        choices, s1_cost = self.cost(lengths)
        s2_cost = 8 * count + record[start:end].count(0xFF)
        leading = self.emit(record[start:end], lengths, addresses, choices, s1_cost, s2_cost, writer)
        if rows is not None:
            self.trace.append((block_id, rows, choices, s1_cost, s2_cost, self.scheme))
        return leading

    # Candidate unit
    def candidates(self, record, record_index, index, position):
        if record_index + 2 >= len(record):
            return []
        word = hash3(record[record_index], record[record_index + 1], record[record_index + 2])
        entry = self.head[word]
        newest, older = entry & 0xFFFF, entry >> 16
        self.head[word] = (newest << 16) | position
        written_newest, written_older = self.head_age[word]
        self.head_age[word] = (index, written_newest)

        taken_before = index
        limit = min(MAX_DISTANCE, taken_before)
        distances = []
        first = (position - newest) & 0xFFFF
        second = (position - older) & 0xFFFF
        if 1 <= first <= limit:
            distances.append(first)
        if second != first and 1 <= second <= limit:
            distances.append(second)
        # Stale entries that alias into range, for the case notes only
        for written, distance in ((written_newest, first), (written_older, second)):
            if distance in distances and (written is None or index - written != distance):
                self.stats.stale_candidates += 1
        return distances

    # Comparator
    def true_length(self, index, end, distance):
        history = self.history
        length = 0
        while index + length < end and history[index + length] == history[index + length - distance]:
            length += 1
        return length

    def compare(self, index, end, distance, block_id):
        self.stats.candidates += 1
        for engine in self.engines:
            if engine.block == block_id and engine.distance == distance and index < engine.busy_until:
                self.stats.covered += 1
                return 0, "covered"
        for engine in self.engines:
            if engine.busy_until <= index:
                length = self.true_length(index, end, distance)
                engine.busy_until = index + length + LEAD + 1
                engine.distance = distance
                engine.block = block_id
                self.stats.allocated += 1
                return length, "allocated"
        self.cuts = min(self.cuts + 1, COUNTER_MASK)
        self.stats.cuts += 1
        if self.true_length(index, end, distance) >= 2:
            self.stats.cut_lost += 1
        return 0, "cut"

    # Cost unit
    @staticmethod
    def cost(lengths):
        count = len(lengths)
        cost = [0] * (count + 1)
        choices = [0] * count
        for i in range(count - 1, -1, -1):
            best, pick = 9 + cost[i + 1], 0
            limit = lengths[i]
            if limit >= 2:
                options = {edge for edge in BAND_EDGES if edge <= limit}
                options.add(limit)
                for length in sorted(options, reverse=True):
                    value = copy_pointer_bits(length) + cost[i + length]
                    if value < best or (value == best and pick == 0):
                        best, pick = value, length
            cost[i] = best
            choices[i] = pick
        return choices, cost[0]

    # Emitter
    # A block starts with at most one control symbol. Where a reset is due, Reset 1 or Reset 2
    # also sets the block's scheme, so no Scheme symbol follows it. Returns the count of control
    # symbols before the block's first data symbol.
    def emit(self, data, lengths, addresses, choices, s1_cost, s2_cost, writer):
        enabled = self.control & 1
        before = self.scheme
        if self.scheme == 1 and enabled and s1_cost > s2_cost + SWITCH_BITS:
            self.scheme = 2
        elif self.scheme == 2 and (not enabled or s2_cost > s1_cost + SWITCH_BITS):
            self.scheme = 1
        self.block_log.append((len(data), s1_cost, s2_cost, before, self.scheme))

        leading = 0
        if self.reset_due:
            writer.control(CODE_RESET2 if self.scheme == 2 else CODE_RESET1)
            self.reset_due = False
            leading = 1
        elif self.scheme != before:
            writer.control(CODE_SCHEME2 if self.scheme == 2 else CODE_SCHEME1)
            leading = 1

        if self.scheme == 2:
            self.stats.scheme2_blocks += 1
            for value in data:
                writer.put(value, 8)
                if value == 0xFF:
                    writer.put(0, 1)
            return leading

        offset = 0
        while offset < len(data):
            length = choices[offset]
            if length == 0:
                writer.put(data[offset], 9)
                offset += 1
            else:
                field, field_bits = copy_field(length)
                writer.put(1, 1)
                writer.put(field, field_bits)
                writer.put(addresses[offset], 10)
                offset += length
        return leading


def encode(beats, block_bytes=BLOCK_BYTES):
    """Output beats of a run from a core reset, reset notice first."""
    encoder = Encoder(block_bytes)
    return encoder.feed(beats)


def record_beats(data, keep_pattern=(0xF,), filler=0):
    """Input beats of one record, lanes filled in order by a repeating tkeep pattern.

    Lanes that carry no byte hold the filler, so a design that reads them shows up.
    """
    if not any(keep_pattern):
        raise ValueError("keep pattern carries no data")
    beats = []
    index = 0
    step = 0
    while index < len(data):
        keep = keep_pattern[step % len(keep_pattern)]
        step += 1
        word = filler & 0xFFFFFFFF
        for lane in range(4):
            if not keep >> lane & 1:
                continue
            if index < len(data):
                word = (word & ~(0xFF << (8 * lane))) | data[index] << (8 * lane)
                index += 1
            else:
                keep &= ~(1 << lane)
        beats.append((0, 0, keep, word))
    if not beats:
        beats.append((0, 0, 0, filler & 0xFFFFFFFF))
    user, _, keep, word = beats[-1]
    beats[-1] = (user, 1, keep, word)
    return beats


def command_beat(opcode, address=0, data=0, last=1, keep=0xF):
    return (1, last, keep, (opcode & 0xFF) << 24 | (address & 0xFF) << 16 | (data & 0xFFFF))


def print_trace(beats, block_bytes):
    trace = []
    encoder = Encoder(block_bytes, trace=trace)
    encoder.feed(beats)
    for block_id, rows, choices, s1_cost, s2_cost, scheme in trace:
        print(f"block {block_id} n={len(rows)} s1={s1_cost} s2={s2_cost} scheme={scheme}")
        for offset, (position, value, distances, results, length, address) in enumerate(rows):
            pairs = " ".join(f"d{d}:{r}" for d, r in zip(distances, results))
            print(f"  {offset:3d} pos={position:04X} b={value:02X} L'={length:3d} A'={address:4d}"
                  f" choice={choices[offset]:3d} {pairs}")


def main(argv):
    if len(argv) < 2:
        print("usage: sldc_model.py CASE.in.hex [--trace] [--block N]")
        return 2
    block_bytes = BLOCK_BYTES
    if "--block" in argv:
        block_bytes = int(argv[argv.index("--block") + 1])
    beats = read_hex(argv[1])
    if "--trace" in argv:
        print_trace(beats, block_bytes)
        return 0
    for beat in encode(beats, block_bytes):
        print(f"{beat_word(*beat):010X}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
