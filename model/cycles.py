"""Cycle model of the block hand-offs between the core units; writes doc/generated/throughput.rst
and doc/generated/latency.rst."""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sldc_model as model
from gen_cases import START, Source, workload

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
TABLE = os.path.join(ROOT, "doc", "generated", "throughput.rst")
LATENCY_TABLE = os.path.join(ROOT, "doc", "generated", "latency.rst")

# Sizes and latencies of the hand-offs
CANDIDATE_DELAY = 5
RESULT_DELAY = 8
COST_DELAY = 0
RING_BLOCKS = 3
# Descriptors per cost unit queue, BLOCK_BYTES + DESCRIPTOR_MARGIN, and the token FIFO beside them
DESCRIPTOR_MARGIN = 4
TOKENS = 4
MATCH_TABLES = 3
TABLE_WORDS = 256
ORDER_EXTRA = 2
ORDER_OUTSIDE = 6
FIFO_WORDS = 256
FIFO_ROOM = 4
FIFO_LATENCY = 7
MARKERS = 16
PACKER_WORDS = 2
CONTROL_BITS = 13
STUCK_CYCLES = 2000


class Deadlock(RuntimeError):
    def __init__(self, cycle, waits):
        super().__init__(f"no unit moved from cycle {cycle}: " + "; ".join(waits))
        self.cycle = cycle
        self.waits = waits


class Entry:
    """One stream item: a data block, a command token or an empty record."""

    def __init__(self, kind, record=None):
        self.kind = kind
        self.record = record
        self.arrived = 0
        self.info = None
        self.table = None
        self.times = {}

    @property
    def cycles(self):
        return self.arrived if self.kind == "block" else 1

    @property
    def entries(self):
        return self.arrived if self.kind == "block" else 0


class Ring:
    """Entries counted in positions, and the queue of block, token and empty record descriptors beside them."""

    def __init__(self, entries, descriptors):
        self.entries = entries
        self.descriptors = descriptors
        self.used = 0
        self.blocks = 0

    def room(self, count=1):
        return self.used + count <= self.entries

    def free(self, count, blocks=0):
        self.used -= count
        self.blocks -= blocks


class Item:
    """One entry of the framer's queue: a byte of a block, a command token or an empty record."""

    def __init__(self, entry, first, last, record_end):
        self.entry = entry
        self.first = first
        self.last = last
        self.record_end = record_end

    @property
    def is_byte(self):
        return self.entry.kind == "block"


class Framer:
    """The RTL's input framer, register for register: skid buffer, one byte a cycle into a
    pending register, the queue, the release rule, three lookahead entries and the output
    register. clock() is one core cycle."""

    def __init__(self, beats, block_bytes, valid):
        self.beats = beats
        self.block_bytes = block_bytes
        self.depth = 2 * block_bytes
        self.valid = valid
        self.next_beat = 0
        self.accepted = []

        # Skid buffer
        self.in_ready = True
        self.main = None
        self.skid = None

        # Intake
        self.discard = True
        self.lanes_used = 0
        self.pending_valid = False
        self.pending_end = False
        self.held_valid = False
        self.dropped = False
        self.block_count = 0
        self.block = None

        # Release rule, counted in queue entries
        self.push_sequence = 0
        self.release_sequence = 0
        self.release_wait = False
        self.release_after = False
        self.release_mark = 0

        # Queue, lookahead and output register
        self.queue = collections.deque()
        self.token_full = False
        self.look = []
        self.out_sequence = 0
        self.output = None

    def busy(self):
        return bool(self.next_beat < len(self.beats) or self.main or self.skid or self.pending_valid
                    or self.held_valid or self.dropped or self.queue or self.look or self.output)

    def look_ok(self):
        look = self.look
        if not look or self.out_sequence >= self.release_sequence:
            return False
        head = look[0]
        if not head.is_byte or head.record_end:
            return True
        return (len(look) >= 2 and look[1].record_end) or len(look) == 3

    def clock(self, cycle, pipe):
        beat = self.main
        take = self.in_ready and self.next_beat < len(self.beats) and self.valid(cycle)
        incoming = self.beats[self.next_beat] if take else None

        # Intake decisions, one queue push a cycle
        record_open = self.pending_valid and not self.pending_end
        flush = not record_open and (self.held_valid or self.dropped)
        queue_room = len(self.queue) < self.depth
        token_room = not self.token_full
        new_byte = push_pending = push_held = push_error = False
        hold = drop = take_command = close_empty = close_record = False
        beat_ready = False
        lane_final = True
        lane = 0
        if beat is not None:
            user, last, keep, data = beat
            lanes_left = keep & ~self.lanes_used & 0xF
            lane = lanes_left & -lanes_left
            lane_final = lanes_left & ~lane == 0
        if self.pending_valid and self.pending_end:
            push_pending = queue_room
            if (not self.held_valid and not self.dropped and beat is not None and not user
                    and not self.discard and keep):
                new_byte = queue_room
                beat_ready = new_byte and lane_final
        elif flush:
            push_held = self.held_valid and queue_room and token_room
            push_error = not self.held_valid and queue_room and token_room
        elif beat is not None and user:
            if record_open:
                hold = not self.held_valid
                drop = self.held_valid
                beat_ready = True
            else:
                take_command = queue_room and token_room
                beat_ready = take_command
        elif beat is not None and self.discard:
            beat_ready = True
        elif beat is not None and keep:
            new_byte = not self.pending_valid or queue_room
            push_pending = self.pending_valid and new_byte
            beat_ready = new_byte and lane_final
        elif beat is not None:
            if last and record_open:
                close_record = True
            elif last:
                close_empty = queue_room
            beat_ready = not last or record_open or close_empty

        item = None
        block_last = self.pending_end or self.block_count == self.block_bytes - 1
        if push_pending:
            if self.block_count == 0:
                self.block = Entry("block")
            self.block.arrived += 1
            item = Item(self.block, self.block_count == 0, block_last, self.pending_end)
        elif push_held or push_error or take_command:
            item = Item(Entry("token"), True, True, False)
        elif close_empty:
            item = Item(Entry("empty"), True, True, True)

        # Output register and lookahead
        ready = len(pipe) < CANDIDATE_DELAY
        handed = self.output is not None and ready
        if handed:
            out = self.output
            pipe.append((cycle + CANDIDATE_DELAY, out.entry, out.first, out.last))
        token_read = handed and self.output.entry.kind == "token"
        look_ok = self.look_ok()
        out_move = self.output is None or ready
        look_pop = look_ok and out_move
        if out_move:
            self.output = self.look[0] if look_ok else None
        if look_pop:
            self.look.pop(0)
            self.out_sequence += 1
        if self.queue and len(self.look) < 3:
            self.look.append(self.queue.popleft())

        if item is not None:
            self.queue.append(item)
            self.push_sequence += 1
            if not push_pending or self.pending_end:
                self.release_sequence = self.push_sequence
                self.release_wait = False
            elif block_last:
                self.release_wait = True
                self.release_after = False
                self.release_mark = self.push_sequence
            elif self.release_wait and self.release_after:
                self.release_sequence = self.release_mark
                self.release_wait = False
            elif self.release_wait:
                self.release_after = True
        if push_held or push_error or take_command:
            self.token_full = True
        elif token_read:
            self.token_full = False

        # Intake state
        if beat_ready:
            self.lanes_used = 0
        elif new_byte:
            self.lanes_used |= lane
        if take_command and beat[3] >> 24 == model.OPCODE_START:
            self.discard = False
        if new_byte:
            self.pending_valid = True
            self.pending_end = bool(last and lane_final)
        elif push_pending:
            self.pending_valid = self.pending_end = False
        elif close_record:
            self.pending_end = True
        if hold:
            self.held_valid = True
        elif push_held:
            self.held_valid = False
        if drop:
            self.dropped = True
        elif push_error:
            self.dropped = False
        if push_pending:
            self.block_count = 0 if block_last else self.block_count + 1

        # Skid buffer, with the framer's beat_ready as its output ready
        main_free = self.main is None or beat_ready
        if main_free:
            self.main = self.skid if self.skid is not None else incoming
            self.skid = None
        elif take:
            self.skid = incoming
        self.in_ready = self.skid is None
        if take:
            self.next_beat += 1
            user = incoming[0]
            self.accepted.append((cycle, user, bin(incoming[2]).count("1") if not user else 0))
        return bool(take or beat_ready or item is not None or handed or look_pop)


class Core:
    """Candidate unit to output port; step() is one core cycle."""

    def __init__(self, items, plans, block_bytes, ring_entries, descriptors, output_ready):
        self.items = items
        self.plans = plans
        self.block_bytes = block_bytes
        self.output_ready = output_ready
        self.pipe = collections.deque()
        self.results = collections.deque()
        self.held = 0
        self.matched = 0
        self.blocks = 0
        self.length = Ring(ring_entries, descriptors)
        self.choice = Ring(ring_entries, descriptors)
        self.tokens = 0
        self.cost_queue = collections.deque()
        self.costing = None
        self.emit_queue = collections.deque()
        self.emitting = None
        self.used = [0] * MATCH_TABLES
        self.last_table = MATCH_TABLES - 1
        self.reading = None
        self.written = None
        self.skipped = None
        self.freed = []
        self.packer_bits = 0
        self.pending = collections.deque()
        self.fifo = collections.deque()
        self.markers = 0
        self.outputs = []
        self.words = []
        self.moved = False

    def busy(self):
        return bool(self.pipe or self.results or self.cost_queue or self.costing or self.emit_queue
                    or self.emitting or self.pending or self.fifo)

    # The table choice sees a block the emitter takes this cycle, and the emitter reads after the write
    def step(self, cycle):
        self.moved = False
        for release in self.freed:
            release()
        self.freed = []
        self.output_fifo(cycle)
        self.emitter_start(cycle)
        self.comparator_writes(cycle)
        self.emitter(cycle)
        self.cost_unit(cycle)
        self.comparator_allocation(cycle)

    def output_fifo(self, cycle):
        fifo = self.fifo
        if fifo and fifo[0][0] + FIFO_LATENCY <= cycle and self.output_ready(cycle):
            _, mark, entry = fifo.popleft()
            self.words.append((cycle, entry))
            if mark:
                self.markers -= 1
                self.outputs.append((cycle, entry))
            self.moved = True
        if self.pending and len(fifo) < FIFO_WORDS:
            mark, entry = self.pending.popleft()
            fifo.append((cycle, mark, entry))
            self.moved = True

    # Emitter and packer
    def room(self):
        return (FIFO_WORDS - len(self.fifo) - len(self.pending) >= FIFO_ROOM and self.markers < MARKERS
                and len(self.pending) < PACKER_WORDS)

    def emitter_start(self, cycle):
        queue = self.emit_queue
        if self.emitting is None and queue and queue[0].times["choice_ready"] <= cycle and self.room():
            entry = self.emitting = queue.popleft()
            entry.step = 0
            if entry.kind != "block":
                entry.steps = [(False, 0, 0)]
        entry = self.emitting
        self.reading = entry.table if entry is not None and entry.kind == "block" else None

    def may_read(self, entry):
        return entry.table != self.written

    # One step a cycle: a cycle of control symbols where a block needs one, then one symbol each
    def emitter(self, cycle):
        entry = self.emitting
        self.skipped = None
        if entry is None or not self.room():
            return
        info = entry.info
        reads, bits, covered = entry.steps[entry.step]
        if reads:
            if not self.may_read(entry):
                self.skipped = entry
                return
            if entry.table == self.written:
                raise RuntimeError(f"match table {entry.table} read and written in cycle {cycle}")

        self.moved = True
        entry.step += 1
        done = entry.step == len(entry.steps)
        pending = self.pending
        if info[0] == "block":
            record_last = info[2]
            if covered:
                self.freed.append(lambda: self.choice.free(covered))
            for _ in range((self.packer_bits + bits) // 32 - self.packer_bits // 32):
                pending.append((False, entry))
            self.packer_bits += bits
            if done:
                if record_last:
                    words = (self.packer_bits + 31) // 32 - self.packer_bits // 32
                    for index in range(words):
                        pending.append((index == words - 1, entry))
                    if words == 0:
                        pending[-1] = (True, entry)
                    self.markers += 1
                    self.packer_bits = 0
        elif info[0] == "token" and done and info[1]:
            pending.append((True, entry))
            self.markers += 1
        if done:
            self.freed.append(lambda: self.choice.free(0, blocks=1))
            if entry.kind == "block":
                self.freed.append(lambda: self.used.__setitem__(entry.table, self.used[entry.table] - entry.arrived))
            if entry.kind == "token":
                self.freed.append(lambda: setattr(self, "tokens", self.tokens - 1))
            self.emitting = None

    # Cost unit, choice ring entries for the whole block at its first step
    def cost_unit(self, cycle):
        queue, choice = self.cost_queue, self.choice
        if (self.costing is None and queue and queue[0].times.get("written", cycle) < cycle
                and choice.room(queue[0].entries) and choice.blocks < choice.descriptors):
            entry = self.costing = queue.popleft()
            choice.used += entry.entries
            choice.blocks += 1
            entry.remaining = entry.cycles
        entry = self.costing
        if entry is None:
            return
        self.moved = True
        entry.remaining -= 1
        if entry.remaining == 0:
            entry.times["choice_ready"] = cycle + 1 + COST_DELAY
            self.freed.append(lambda: self.length.free(entry.entries, blocks=1))
            self.emit_queue.append(entry)
            self.costing = None

    # Match table, counted in words. A table's unread blocks outside the table used last are all
    # older than those in it, since a table is entered only when empty. A block stays in the table
    # used last while the other two tables hold words that the emitter must read first: at least
    # one for a block of one position, at least 2 x BLOCK_BYTES for a longer block, since at two
    # positions a cycle the emitter then needs as many cycles to get to it as the block takes to
    # write. Otherwise it goes to an empty table, or a longer block stays where none is empty.
    def choose_table(self, single):
        last = self.last_table
        after = [(last + step) % MATCH_TABLES for step in (1, 2)]
        room = self.used[last] + self.block_bytes <= TABLE_WORDS
        others = sum(self.used[table] for table in after)
        empty = [table for table in after if self.used[table] == 0]
        if room and others >= (1 if single else 2 * self.block_bytes):
            return last
        if empty:
            return empty[0]
        if room and not single:
            return last
        return None

    # Comparator writes, in position order, each RESULT_DELAY after its allocation and after its runs
    def comparator_writes(self, cycle):
        self.written = None
        if not self.results or self.results[0][0] > cycle:
            return
        _, entry, first, last = self.results[0]
        length = self.length
        block = entry.kind == "block"
        if block and not length.room():
            return
        if first:
            if length.blocks >= length.descriptors:
                return
            if entry.kind == "token" and self.tokens >= TOKENS:
                return
            if block:
                table = self.choose_table(single=last)
                if table is None:
                    return
                entry.table = self.last_table = table
            length.blocks += 1
            self.tokens += entry.kind == "token"
            self.cost_queue.append(entry)
        if block:
            length.used += 1
            self.used[entry.table] += 1
            self.written = entry.table
            self.held -= 1
        if last:
            entry.times["written"] = cycle
        self.results.popleft()
        self.moved = True

    # Comparator allocation. The order buffer holds a position until the runs that start at it
    # end, and six of the eight stages from allocation to write lie outside it.
    def comparator_allocation(self, cycle):
        pipe = self.pipe
        if not pipe or pipe[0][0] > cycle or self.held >= self.block_bytes + ORDER_EXTRA + ORDER_OUTSIDE:
            return
        _, entry, first, last = pipe.popleft()
        if first:
            entry.info = self.items[self.matched]
            self.matched += 1
            entry.position = 0
            if entry.kind == "block":
                entry.steps, entry.runs = self.plans[self.blocks]
                self.blocks += 1
        run = 0
        if entry.kind == "block":
            self.held += 1
            run = entry.runs[entry.position]
            entry.position += 1
            if last and entry.info[1] != entry.arrived:
                raise RuntimeError("framer blocks differ from the model's")
        self.results.append((cycle + RESULT_DELAY + run, entry, first, last))
        self.moved = True

    def waits(self, framer):
        """What each stopped unit waits for, for a deadlock report."""
        waits = []
        if self.skipped is not None:
            waits.append(f"the emitter waits to read match table {self.skipped.table}")
        if self.results:
            _, entry, first, last = self.results[0]
            if entry.kind == "block" and not self.length.room():
                waits.append(f"the comparator waits for a length ring entry"
                             f" ({self.length.used} of {self.length.entries} in use)")
            elif first and self.length.blocks >= self.length.descriptors:
                waits.append("the comparator waits for a length ring descriptor")
            elif first and entry.kind == "token" and self.tokens >= TOKENS:
                waits.append("the comparator waits for room in the token FIFO")
            elif first and entry.kind == "block" and self.choose_table(single=last) is None:
                waits.append("the comparator waits for room in a match table")
        if self.cost_queue and self.costing is None:
            head = self.cost_queue[0]
            if not self.choice.room(head.entries):
                waits.append(f"the cost unit waits for {head.entries} choice ring entries"
                             f" ({self.choice.used} of {self.choice.entries} in use)")
            elif self.choice.blocks >= self.choice.descriptors:
                waits.append("the cost unit waits for a choice ring descriptor")
        if framer.next_beat < len(framer.beats) and not framer.in_ready:
            waits.append("the framer holds s_axis_tready low")
        return waits


# Emitter steps of each block as (reads the match table, bits, choice entries passed), and the
# cycles that the runs starting at each position hold it in the comparator. A run ends one
# compare after its last equal byte, or at the block end without that compare.
def block_plans(trace, items):
    infos = [item for item in items if item[0] == "block"]
    plans = []
    for (_, rows, choices, _, _, scheme), info in zip(trace, infos):
        _, count, record_last, bits, leading = info
        symbols = []
        if scheme == 2:
            symbols = [[True, 8 + (row[1] == 0xFF), 1] for row in rows]
        else:
            index = 0
            while index < len(choices):
                length = choices[index]
                if length:
                    symbols.append([True, 1 + model.copy_field(length)[1] + 10, length])
                else:
                    symbols.append([True, 9, 1])
                index += max(1, length)
        if leading > 1:
            raise RuntimeError(f"block led by {leading} control symbols")

        # Two one-position symbols in a row, bytes or literals, share a step, since one match table
        # word holds both. Not where the block's first step carries a control symbol and the two
        # would end the record: the packer takes only one control symbol beside data.
        steps = []
        index = 0
        while index < len(symbols):
            symbol = symbols[index]
            if index + 1 < len(symbols) and symbol[2] == 1 and symbols[index + 1][2] == 1:
                if not (index == 0 and leading and record_last and index + 2 == len(symbols)):
                    steps.append([True, symbol[1] + symbols[index + 1][1], 2])
                    index += 2
                    continue
            steps.append(list(symbol))
            index += 1
        if record_last:
            steps[-1][1] += CONTROL_BITS
        steps = [tuple(step) for step in steps]

        # At most one control symbol (a reset or a scheme switch) leads a block. It takes a cycle
        # of its own only where the block is one symbol that ends its record.
        if leading and record_last and len(symbols) == 1:
            steps.insert(0, (False, CONTROL_BITS, 0))
        else:
            steps[0] = (True, steps[0][1] + CONTROL_BITS * leading, steps[0][2])
        if sum(step[1] for step in steps) != bits:
            raise RuntimeError("emitter steps differ from the model's bits")
        runs = []
        for offset, row in enumerate(rows):
            length = max(row[3], default=0)
            runs.append(max(0, length - (2 if offset + length == count else 1)) if length else 0)
        plans.append((steps, runs))
    return plans


def simulate(beats, block_bytes=model.BLOCK_BYTES, core=Core, input_valid=lambda cycle: True,
             output_ready=lambda cycle: True, limit=10_000_000):
    items = []
    trace = []
    model.Encoder(block_bytes, trace=trace, items=items).feed(beats)

    framer = Framer(beats, block_bytes, input_valid)
    units = core(items, block_plans(trace, items), block_bytes, RING_BLOCKS * block_bytes,
                 block_bytes + DESCRIPTOR_MARGIN, output_ready)
    still = 0
    last_moved = 0
    cycle = 0
    while cycle < limit:
        units.step(cycle)
        moved = units.moved
        moved |= framer.clock(cycle, units.pipe)

        # Cycles with an idle port are waits of the source or sink and are not counted
        if moved:
            still = 0
            last_moved = cycle
        elif input_valid(cycle) and output_ready(cycle):
            still += 1
        cycle += 1
        if not (framer.busy() or units.busy()):
            break
        if still == STUCK_CYCLES:
            raise Deadlock(last_moved + 1, units.waits(framer))
    else:
        raise RuntimeError("cycle limit reached")

    if units.matched != len(items):
        raise RuntimeError(f"{len(items)} model items, {units.matched} through the cycle model")
    return framer, units.outputs, cycle


def rate(beats, margin=2048, **options):
    """Steady-state rates: bytes taken per 1000 cycles, away from the first and last
    margin bytes, and records per 1000 cycles between the first and last quarter of the
    packets out."""
    framer, outputs, cycles = simulate(beats, **options)
    data = [(cycle, size) for cycle, user, size in framer.accepted if not user and size]
    total = sum(size for _, size in data)
    margin = min(margin, total // 4)
    taken = 0
    first = last = None
    # Bytes of the beats from the first beat of the window up to, not including, its last beat,
    # so that beats of different sizes at the two ends do not bias the rate
    for cycle, size in data:
        if first is None and taken >= margin:
            first, first_taken = cycle, taken
        if taken <= total - margin:
            last, last_taken = cycle, taken
        taken += size
    packets = [cycle for cycle, entry in outputs if entry.kind == "block"]
    start, end = len(packets) // 4, 3 * len(packets) // 4
    gaps = [later[0] - earlier[0] for earlier, later in zip(data, data[1:])]
    return {
        "bytes": total,
        "cycles": cycles,
        "bytes_per_1000": 1000 * (last_taken - first_taken) / (last - first),
        "records_per_1000": 1000 * (end - start) / (packets[end] - packets[start]) if end > start else 0.0,
        "longest_gap": max(gaps) if gaps else 0,
    }


# Streams of the table
def long_records():
    source = Source(12)
    beats = [START]
    for _ in range(6):
        beats += model.record_beats(source.text(4096))
    return beats


def short_stream(size, count=400, seed=11):
    source = Source(seed)
    beats = [START]
    for _ in range(count):
        beats += model.record_beats(source.text(size))
    return beats


def random_lengths(count=400, seed=13):
    source = Source(seed)
    beats = [START]
    for _ in range(count):
        beats += model.record_beats(source.text(source.random.randint(1, 300)))
    return beats


def alternating(count=300, seed=14):
    source = Source(seed)
    beats = [START]
    for index in range(count):
        beats += model.record_beats(source.text(1 if index % 2 else 64))
    return beats


def random_records(sizes, seed=21):
    """Records of random bytes, as incompressible data, of the given lengths in turn."""
    source = Source(seed)
    beats = [START]
    for size in sizes:
        beats += model.record_beats(source.noise(size))
    return beats


def random_random_lengths(count=400, seed=13):
    source = Source(seed)
    beats = [START]
    for _ in range(count):
        beats += model.record_beats(source.noise(source.random.randint(1, 300)))
    return beats


def full_and_short(block_bytes, short, total=11_000):
    """Records of BLOCK_BYTES + 1 random bytes, a full block and a block of one, each followed
    by short records of one random byte."""
    group = [block_bytes + 1] + [1] * short
    return random_records(group * (total // sum(group)))


def ones_after_block(block_bytes):
    """The nine streams of one-byte records behind full blocks, k from 2 x BLOCK_BYTES to
    4 x BLOCK_BYTES in steps of BLOCK_BYTES / 4."""
    return [full_and_short(block_bytes, 2 * block_bytes + step * block_bytes // 4, total=14_000) for step in range(9)]


def short_and_full(block_bytes, count=1500, seed=21, scheme2=True):
    """Records of random bytes whose lengths are drawn alike from 1 to 8 and BLOCK_BYTES + 1,
    optionally behind a CONTROL write that turns Scheme 2 off."""
    source = Source(seed)
    lengths = list(range(1, 9)) + [block_bytes + 1]
    beats = random_records([source.random.choice(lengths) for _ in range(count)])
    if not scheme2:
        beats.insert(1, model.command_beat(model.OPCODE_WRITE, model.ADDRESS_CONTROL, 0))
    return beats


# Each stream is built for the BLOCK_BYTES of the column.
STREAMS = [
    ("records of 4,096 bytes", lambda block_bytes: long_records()),
    ("workload, records of 2 to 6 KB", lambda block_bytes: workload()[0]),
    ("records of 1 byte", lambda block_bytes: short_stream(1)),
    ("records of 2 bytes", lambda block_bytes: short_stream(2)),
    ("records of 3 bytes", lambda block_bytes: short_stream(3)),
    ("records of 65 bytes", lambda block_bytes: short_stream(65)),
    ("records of 1 to 300 bytes", lambda block_bytes: random_lengths()),
    ("records of 64 and 1 bytes", lambda block_bytes: alternating()),
    ("random, records of 65 bytes", lambda block_bytes: random_records([65] * 170)),
    ("random, BB + 1 then 5 of 1", lambda block_bytes: full_and_short(block_bytes, 5)),
    ("random, records of 1 to 300", lambda block_bytes: random_random_lengths()),
    ("random, records of 100 and 1", lambda block_bytes: random_records([100, 1] * 110)),
    ("random, BB + 1 then 2 x BB of 1", lambda block_bytes: full_and_short(block_bytes, 2 * block_bytes)),
    ("random, BB + 1 then k of 1, least", ones_after_block),
    ("random, 1 to 8 bytes and full blocks", lambda block_bytes: short_and_full(block_bytes)),
    ("the same, Scheme 2 off", lambda block_bytes: short_and_full(block_bytes, scheme2=False)),
]

# BLOCK_BYTES of the second column, the largest legal value
WIDE_BLOCK_BYTES = 96
LABEL_WIDTH = 36


def least_rate(beats, block_bytes):
    """Rate of one stream, or of the slowest of a list of streams with the longest gap of all."""
    if beats and isinstance(beats[0], list):
        results = [rate(each, block_bytes=block_bytes) for each in beats]
        least = dict(min(results, key=lambda result: result["bytes_per_1000"]))
        least["longest_gap"] = max(result["longest_gap"] for result in results)
        return least
    return rate(beats, block_bytes=block_bytes)


def table_text():
    rows = []
    wide = []
    for label, stream in STREAMS:
        rows.append((label, least_rate(stream(model.BLOCK_BYTES), model.BLOCK_BYTES)))
        wide.append(least_rate(stream(WIDE_BLOCK_BYTES), WIDE_BLOCK_BYTES))
    rule = "   " + "  ".join("=" * width for width in (LABEL_WIDTH, 14, 14, 12, 14, 12))
    pad = " " * (LABEL_WIDTH + 5)
    lines = [
        ".. generated by model/cycles.py; do not edit",
        "",
        ".. table:: Throughput from the cycle model, output always ready, input at full rate",
        "",
        rule,
        f"   {'stream':{LABEL_WIDTH}s}  bytes per       records per     longest       bytes per       longest",
        f"{pad}1000 cycles     1000 cycles     input gap     1000 cycles     input gap",
        f"{pad}at {model.BLOCK_BYTES:<3d}          at {model.BLOCK_BYTES:<3d}          at {model.BLOCK_BYTES:<3d}"
        f"        at {WIDE_BLOCK_BYTES:<3d}          at {WIDE_BLOCK_BYTES}",
        rule,
    ]
    for (label, result), result_wide in zip(rows, wide):
        lines.append(f"   {label:{LABEL_WIDTH}s}  {result['bytes_per_1000']:14.0f}  {result['records_per_1000']:14.1f}"
                     f"  {result['longest_gap']:12d}  {result_wide['bytes_per_1000']:14.0f}"
                     f"  {result_wide['longest_gap']:12d}")
    lines += [
        rule,
        "",
        f"The figures are from ``python3 model/cycles.py`` with ``BLOCK_BYTES`` (BB) of {model.BLOCK_BYTES}"
        f" and of {WIDE_BLOCK_BYTES}, a framer queue of 2 x ``BLOCK_BYTES`` entries behind a two-beat skid"
        f" buffer, length ring and choice ring of {RING_BLOCKS} x ``BLOCK_BYTES`` entries with"
        f" BB + {DESCRIPTOR_MARGIN} descriptors each and a token FIFO of {TOKENS} entries,"
        f" {MATCH_TABLES} match tables of {TABLE_WORDS} words"
        f" counted in words, {CANDIDATE_DELAY} cycles from the framer's hand-off to the comparator and"
        f" {RESULT_DELAY} more to a position's write where no run holds it, and"
        f" {FIFO_LATENCY + 1} cycles from an emitter step to the output beat. Bytes are counted as taken"
        " at the input, away from the first and last 2,048 bytes, and records as packets out, between"
        " the first and last quarter of the run. The records of 1 to 300 bytes have random lengths from"
        " a fixed seed. The rows marked random carry random bytes, which go out in Scheme 2 at one"
        " emitter cycle a byte; a record of BB + 1 bytes is a full block and a block of one.",
        "",
        "The framer unpacks one byte a cycle and releases a block once it ends its record or the"
        " record's next two bytes are queued. The comparator writes each position in order, held by"
        " the runs that start at it, and the cost unit walks a block in as many cycles as it has"
        " positions once its last position is written. The emitter takes one cycle for each symbol,"
        " or for two bytes or literals in a row, and one more where a block's first symbol would carry"
        " two control symbols. It reads the match table at each step and skips a read in a cycle where"
        " the comparator writes the same table.",
        "",
        "No stream of the table loses an input cycle. A block of n bytes or literals leaves the"
        " emitter n div 2 spare cycles, and a copy takes one cycle, so on blocks with copies the"
        " emitter runs ahead of the comparator and then waits for the next block. A block of one"
        " position leaves no spare cycle, so the rows of one-byte records behind full blocks rest on"
        " the comparator's choice of table: a block of one position stays in the table used last"
        " unless the emitter read there in the cycle before, and a longer block stays only while the"
        " other two tables hold at least 2 x BB words, else each goes to an empty table. The emitter"
        " then skips reads only where it has caught up or has spare cycles. The row marked least is"
        " the slowest of nine streams, each full block followed by k one-byte records for k from"
        " 2 x BB to 4 x BB in steps of BB / 4, with the longest gap of all nine. The row of 1 to 8"
        " bytes draws each record's length alike from 1 to 8 and BB + 1 over 1,500 records.",
        "",
    ]
    return "\n".join(lines), rows


# Latency at an idle encoder
IDLE_CYCLES = 32
REFERENCE_LENGTHS = (14, 15, 16, 17, 30, 47, 48, 49, 50, 51, 52, 63, 97, 150)


def reference_record(length, seed=1):
    """Bytes with no 0xFF whose positions all hash differently, so that no candidate is found."""
    source = Source(seed)
    data = [source.random.randrange(255), source.random.randrange(255)]
    seen = set()
    while len(data) < length:
        choices = [value for value in range(255) if model.hash3(data[-2], data[-1], value) not in seen]
        data.append(source.random.choice(choices))
        seen.add(model.hash3(*data[-3:]))
    return bytes(data[:length])


def idle_latency(body):
    """Start after a core reset, then body offered from an idle encoder with output always ready.
    Gives the cycles of the body's first and last beats taken and of its first and last words out."""
    class Recorder(Core):
        def __init__(self, *args, **options):
            super().__init__(*args, **options)
            Recorder.last = self

    offered = 2 * IDLE_CYCLES
    framer, _, _ = simulate([START] + body, core=Recorder, input_valid=lambda cycle: cycle == 0 or cycle >= offered)
    taken = [cycle for cycle, _, _ in framer.accepted[1:]]
    words = [cycle for cycle, _ in Recorder.last.words]
    return taken[0], taken[-1], words[0], words[-1]


def latency_rows():
    rows = []
    for label, body in [("read command", [model.command_beat(model.OPCODE_READ, 1)]),
                        ("unknown opcode", [model.command_beat(0x7F)])]:
        _, last_in, _, last_out = idle_latency(body)
        rows.append((label, None, None, last_out - last_in))
    for length in REFERENCE_LENGTHS:
        first_in, last_in, first_out, last_out = idle_latency(model.record_beats(reference_record(length)))
        rows.append((f"reference record of {length} bytes", first_out - first_in, last_out - first_in,
                     last_out - last_in))
    return rows


def latency_text():
    rows = latency_rows()
    rule = "   " + "  ".join("=" * width for width in (34, 12, 12, 12))
    lines = [
        ".. generated by model/cycles.py; do not edit",
        "",
        ".. table:: Latency from the cycle model at an idle encoder, in clk_core cycles",
        "",
        rule,
        "   input                               first byte    first byte    last beat",
        "                                       to first      to tlast      to tlast",
        "                                       beat",
        rule,
    ]
    for label, first, last, tail in rows:
        cells = [".." if value is None else str(value) for value in (first, last, tail)]
        lines.append(f"   {label:34s}  {cells[0]:>12s}  {cells[1]:>12s}  {cells[2]:>12s}")
    lines += [
        rule,
        "",
        f"The figures are from ``python3 model/cycles.py`` with ``BLOCK_BYTES`` of {model.BLOCK_BYTES}. Each"
        " input follows a start command after a core reset, the source offers its beats in every cycle"
        f" from {2 * IDLE_CYCLES} cycles after the start, and ``m_axis_tready`` stays high. For a"
        " command, the last beat is the command beat. An empty record gives no output.",
        "",
    ]
    return "\n".join(lines), rows


def sweep_one(arguments):
    block_bytes, short = arguments
    result = rate(full_and_short(block_bytes, short, total=14_000), block_bytes=block_bytes)
    return block_bytes, short, result["bytes_per_1000"], result["longest_gap"], result["cycles"] - result["bytes"]


def sweep(processes=8):
    """Every k from 1 to 4 x BLOCK_BYTES behind each full block, at BLOCK_BYTES 48, 72 and 96. A stream
    that runs at one byte a cycle takes its bytes plus a fixed fill and drain time."""
    import multiprocessing
    jobs = [(block_bytes, short) for block_bytes in (48, 72, 96) for short in range(1, 4 * block_bytes + 1)]
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(sweep_one, jobs)
    for block_bytes in (48, 72, 96):
        mine = [result for result in results if result[0] == block_bytes]
        least = min(mine, key=lambda result: result[2])
        extra = [result[4] for result in mine]
        print(f"BLOCK_BYTES {block_bytes}: k = 1 to {4 * block_bytes}, least {least[2]:.1f} bytes per 1000 cycles"
              f" at k = {least[1]}, longest input gap {max(result[3] for result in mine)}, cycles of a whole"
              f" stream less its bytes {min(extra)} to {max(extra)}")


def main():
    if sys.argv[1:] == ["--sweep"]:
        sweep()
        return
    text, rows = table_text()
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w") as handle:
        handle.write(text)
    with open(LATENCY_TABLE, "w") as handle:
        handle.write(latency_text()[0])
    for label, result in rows:
        print(f"{label:32s} {result}")


if __name__ == "__main__":
    main()
