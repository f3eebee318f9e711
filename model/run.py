"""Ring script and core segments of one run"""
import math

import arith
from cfr_model import HISTORY, Ambiguous, CfrModel, CoreWord, ModelError, threshold_index

CLOCKS_PER_RING = 10.0 / 0.678168

# Ring script operations
OP_DATA = 0
OP_WRITE = 1
OP_BURST = 2
OP_READ = 3
OP_POLL = 4
OP_IDLE = 5
OP_TRAFFIC = 6
OP_WAIT = 7
OP_CORE_RESET = 8
OP_RING_RESET = 9
OP_STATUS = 10
OP_END = 15

# Frame status
DONE = 0x01
IN_RESET = 0x02

READ_LENGTH = 13
WRITE_LENGTH = 9
FRAME_GAP = 2
POLL_TRIES = 400
SETTLE_CYCLES = 40

# Ring cycles from the start of a frame to its core access
READ_ACCESS = 4.5
WRITE_ACCESS = 9.0
HEADER = 3

# A read must see one value this many clk cycles around its nominal access
READ_MARGIN = int(2 * CLOCKS_PER_RING)
WRITE_MARGIN = int(2 * CLOCKS_PER_RING)


class Segment:
    """Core port values of one segment, cycle by cycle"""

    def __init__(self, cycles):
        self.cycles = cycles
        self.valid = [0] * cycles
        self.data = [0] * cycles
        self.antenna = [None] * cycles
        self.threshold = [None] * cycles
        self.strobe = [0] * cycles
        self.rst_n = [1] * cycles
        self.ring_rst_n = [1] * cycles

    def place(self, start, lanes):
        """Put antenna samples lanes[lane][antenna][n] at cycle start + 4 n + antenna."""
        count = len(lanes[0][0])
        for n in range(count):
            for antenna in range(4):
                cycle = start + 4 * n + antenna
                word = 0
                for lane in range(2):
                    word |= arith.pack_sample(*lanes[lane][antenna][n]) << (32 * lane)
                self.valid[cycle] = 1
                self.data[cycle] = word
                self.antenna[cycle] = antenna
        return start + 4 * count

    def gap(self, start, length):
        for cycle in range(start, start + length):
            self.valid[cycle] = 0
            self.data[cycle] = 0
            self.antenna[cycle] = None

    def strobe_at(self, cycle, mask, hold=1):
        for offset in range(hold):
            self.strobe[cycle + offset] |= mask

    def threshold_update(self, cycle, index, value, hold=1):
        for offset in range(hold):
            self.threshold[cycle + offset] = (index, value)

    def core_reset(self, cycle, length):
        for offset in range(length):
            self.rst_n[cycle + offset] = 0

    def ring_reset(self, cycle, length):
        for offset in range(length):
            self.ring_rst_n[cycle + offset] = 0

    def word(self, index):
        threshold = self.threshold[index]
        return CoreWord(self.valid[index], self.data[index], int(threshold is not None),
                        threshold[0] if threshold else 0, threshold[1] if threshold else 0,
                        self.strobe[index], self.rst_n[index], self.ring_rst_n[index])

    @staticmethod
    def low_runs(pins):
        runs = []
        start = None
        for index, value in enumerate(pins + [1]):
            if not value and start is None:
                start = index
            elif value and start is not None:
                runs.append((start, index))
                start = None
        return runs


class Run:
    """A ring script and its segments, with the model's expected results"""

    def __init__(self, name, level):
        self.name = name
        self.model = CfrModel(level)
        self.script = []
        self.segments = []
        self.ring_time = 0
        self.active = None
        self.core_resets = []
        self.ring_resets = []
        self.core_low = []
        self.unsettled = []
        self.notes = []

    # Time

    def clk_at(self, ring_time):
        return ring_time * CLOCKS_PER_RING

    def ring_at(self, cycle):
        return cycle / CLOCKS_PER_RING

    def input_word(self, c):
        active = self.active
        if active is not None and active["start"] <= c < active["end"]:
            return active["segment"].word(c - active["start"])
        for low, high in self.core_low:
            if low <= c < high:
                return CoreWord(rst_n=0)
        return CoreWord()

    def advance_to(self, cycle):
        model = self.model
        while model.cycle < cycle:
            c = model.cycle + 1
            output = model.step(self.input_word(c))
            self.check_unsettled(c)
            active = self.active
            if active is not None and active["start"] <= c < active["end"]:
                index = c - active["start"]
                active["expect"].append(output)
                wanted = active["segment"].antenna[index]
                if wanted is not None and model.input_slot() != wanted:
                    raise ModelError(f"{self.name}: segment {len(self.segments)} cycle {index} "
                                     f"holds antenna {model.input_slot()}, placed as {wanted}")
                if c == active["end"] - 1:
                    self.finish_segment()
            elif output != (0, 0):
                raise ModelError(f"{self.name}: valid output at cycle {c} between segments")

    # Segments

    def traffic(self, segment, wait=False):
        if self.active is not None:
            raise ModelError("a segment is already playing")
        model = self.model
        self.advance_to(max(model.cycle, math.ceil(self.clk_at(self.ring_time))))
        if not model.loop_idle() or not model.data_path_empty() or model.pending_writes:
            raise ModelError(f"{self.name}: segment {len(self.segments)} starts with the core busy")

        # Start on antenna slot 0, as the testbench does once the slot origin is known
        start = model.cycle + 1
        if model.slot_origin is not None:
            start += (model.slot_origin - start) % 4
        self.advance_to(start - 1)
        self.active = {"segment": segment, "start": start, "end": start + segment.cycles,
                       "expect": [], "number": len(self.segments)}
        for low, high in segment.low_runs(segment.rst_n):
            self.core_resets.append((self.ring_at(start + low), self.ring_at(start + high)))
        for low, high in segment.low_runs(segment.ring_rst_n):
            self.ring_resets.append((self.ring_at(start + low), self.ring_at(start + high)))
        self.script.append((OP_TRAFFIC, 0, int(wait)))
        self.notes.append(f"segment {self.active['number']}: {segment.cycles} cycles from cycle {start}")
        if wait:
            self.advance_to(start + segment.cycles - 1)
            self.ring_time = max(self.ring_time, math.ceil(self.ring_at(start + segment.cycles)) + 1)
        return start

    def finish_segment(self):
        active = self.active
        model = self.model
        if not model.loop_idle():
            raise ModelError(f"{self.name}: segment {active['number']} ends with the background loop busy")
        if not model.data_path_empty():
            raise ModelError(f"{self.name}: segment {active['number']} ends with samples in flight")
        self.segments.append((active["segment"], active["expect"]))
        self.active = None

    def wait(self):
        if self.active is not None:
            end = self.active["end"]
            self.advance_to(end - 1)
            self.ring_time = max(self.ring_time, math.ceil(self.ring_at(end)) + 1)
        self.script.append((OP_WAIT, 0, 0))

    # Frames

    def frame(self, length, in_reset=False):
        start = self.ring_time
        end = start + length + FRAME_GAP
        header = start + HEADER

        # Keep every frame clear of the edges of a core reset, where its status is open. The ring
        # side sees the core in reset from about 3 ring cycles after rst_n falls until about 3
        # after it rises (reset tree and synchronizer).
        if in_reset:
            if not any(low + 4 <= header < high + 1 for low, high in self.core_resets):
                raise ModelError(f"{self.name}: frame at ring cycle {start} expected in a core reset")
        else:
            for low, high in self.core_resets:
                if not (end <= low - 1 or start >= high + 3):
                    raise ModelError(f"{self.name}: frame at ring cycle {start} meets a core reset "
                                     f"({low:.1f} to {high:.1f})")
        for low, high in self.ring_resets:
            if not (end <= low - 1 or start >= high + 4):
                raise ModelError(f"{self.name}: frame at ring cycle {start} meets a ring reset")
        self.ring_time = end
        return start

    def check_in_segment_write(self, address, data, effect):
        active = self.active
        if active is None:
            return
        if not 0x010 <= address < 0x020:
            raise ModelError(f"{self.name}: write of {address:03x} during traffic")
        segment = active["segment"]
        index = address - 0x010

        # Collect the DPD updates of this threshold that write, edge by edge
        values = set()
        for edge in range(effect - WRITE_MARGIN, effect + WRITE_MARGIN + 1):
            cycle = edge - 1 - active["start"]
            update = segment.threshold[cycle] if 0 <= cycle < segment.cycles else None
            values.add(update[1] if update is not None and update[0] == index and update[1] else None)

        # A non-zero update held over the whole window overrides the write wherever it lands
        if len(values) == 1 and None not in values:
            return
        if values != {None}:
            raise ModelError(f"{self.name}: a DPD update of threshold {index} covers only part of "
                             f"the window of a ring write")

        # Otherwise the write lands at an edge known only to within the margin, so no sample may
        # depend on it
        if self.model.cycle >= effect - WRITE_MARGIN:
            raise ModelError(f"{self.name}: the model is already inside the window of a threshold write")
        old = self.model.registers.threshold[index]
        self.unsettled.append((index, effect - WRITE_MARGIN, effect + WRITE_MARGIN, old, data & 0xFFFF))

    def check_unsettled(self, c):
        model = self.model
        for index, first, last, old, new in self.unsettled:
            if not first <= c <= last:
                continue
            if model.registers.threshold[index] not in (old, new):
                raise ModelError(f"{self.name}: threshold {index} changes again in the window of a ring write")
            limit = min(old, new) ** 2
            for unit in model.units:
                slot = c % HISTORY
                if (unit.valid_at(c) and unit.power[slot] > limit
                        and threshold_index(unit.stage, unit.lane, unit.antenna[slot]) == index):
                    raise ModelError(f"{self.name}: a sample of cycle {c} exceeds threshold {index} "
                                     f"while a ring write of it may land")

    def write(self, address, data):
        start = self.frame(WRITE_LENGTH)
        effect = math.ceil(self.clk_at(start + WRITE_ACCESS))
        self.check_in_segment_write(address, data, effect)
        self.advance_to(effect - 1)
        if self.model.in_reset:
            raise ModelError(f"{self.name}: write of {address:03x} reaches the core in reset")
        self.model.write(address, data)
        self.script.append((OP_WRITE, address, data))

    def burst(self, address, words):
        if self.active is not None:
            raise ModelError("burst during traffic")
        if not 1 <= len(words) <= 256:
            raise ModelError("burst of more than 256 words")
        start = self.frame(5 + 4 * len(words))
        for index, data in enumerate(words):
            effect = math.ceil(self.clk_at(start + 8 + 4 * index + 1))
            self.advance_to(effect - 1)
            self.model.write(address + index, data)
        self.script.append((OP_BURST, address, len(words)))
        self.script.extend((OP_DATA, 0, data) for data in words)

    def sample(self, address, cycle):
        self.advance_to(cycle)
        if self.model.in_reset:
            raise ModelError(f"{self.name}: read of {address:03x} reaches the core in reset")
        value = self.model.read(address)
        if address == 0x002 and self.model.status_unclear_mask():
            raise Ambiguous("exact read of STATUS with REFUSED bits that the specification leaves open")
        return value

    def read(self, address):
        start = self.frame(READ_LENGTH)
        access = round(self.clk_at(start + READ_ACCESS))
        values = {self.sample(address, c) for c in range(access - READ_MARGIN, access + READ_MARGIN + 1)}
        if len(values) != 1:
            raise ModelError(f"{self.name}: read of {address:03x} at ring cycle {start} sees "
                             f"{len(values)} values in its window")
        value = values.pop()
        self.script.append((OP_READ, address, value))
        return value

    def poll(self, address, mask, value):
        if self.active is not None:
            raise ModelError("poll during traffic")
        for _ in range(POLL_TRIES):
            start = self.frame(READ_LENGTH)
            access = round(self.clk_at(start + READ_ACCESS))
            self.advance_to(access)
            if not self.model.in_reset and (self.model.read(address) & mask) == value:
                break
        else:
            raise ModelError(f"{self.name}: poll of {address:03x} never met")
        for c in range(access, access + READ_MARGIN + 1):
            self.advance_to(c)
            if (self.model.read(address) & mask) != value:
                raise ModelError(f"{self.name}: poll of {address:03x} met only for a moment")
        self.script.append((OP_POLL, address, (mask << 16) | value))

    def status(self, address, expected):
        start = self.frame(READ_LENGTH, in_reset=expected == IN_RESET)
        if expected == DONE:
            self.sample(address, round(self.clk_at(start + READ_ACCESS)))
        self.script.append((OP_STATUS, address, expected))

    def idle(self, cycles):
        cycles = int(math.ceil(cycles))
        if cycles > 0:
            self.ring_time += cycles
            self.script.append((OP_IDLE, 0, cycles))

    def idle_until(self, ring_time):
        self.idle(ring_time - self.ring_time)

    # Resets driven by the ring thread

    def core_reset(self, cycles, go_on=False):
        if self.active is not None:
            raise ModelError("ring-driven core reset during traffic")
        low = self.ring_time
        high = low + cycles
        self.core_resets.append((low, high))
        self.core_low.append((math.ceil(self.clk_at(low)), math.ceil(self.clk_at(high))))
        self.script.append((OP_CORE_RESET, 0, cycles | (int(go_on) << 31)))
        if not go_on:
            release = math.ceil(self.clk_at(high))
            self.ring_time = math.ceil(self.ring_at(release + SETTLE_CYCLES)) + 1
            self.advance_to(math.floor(self.clk_at(self.ring_time)))
            if self.model.in_reset:
                raise ModelError("core still in reset after the release wait")

    def ring_reset(self, cycles):
        low = self.ring_time
        self.ring_resets.append((low, low + cycles))
        self.ring_time = low + cycles + 4
        self.script.append((OP_RING_RESET, 0, cycles))

    def end(self):
        if self.active is not None:
            self.wait()
        self.advance_to(math.ceil(self.clk_at(self.ring_time)))
        self.script.append((OP_END, 0, 0))

    # Steps that the runs share

    def commit(self):
        """Write COMMIT, idle until every build is over and poll STATUS."""
        self.write(0x001, 2)
        start = self.model.cycle
        while not self.model.builder_idle() or self.model.pending_writes:
            self.advance_to(self.model.cycle + 1)
            if self.model.cycle - start > 100000:
                raise ModelError("builds never end")

        # Idle past the last build before polling, because STATUS shows no pending build in
        # the bits that a poll can mask
        self.idle_until(math.ceil(self.ring_at(self.model.cycle)) + 8)
        self.poll(0x002, 0x0002, 0x0000)

    def load(self, carrier_pulses):
        """Open a load and burst the taps of each carrier, two neighbours in one frame."""
        self.write(0x001, 1)
        self.poll(0x002, 0x0001, 0x0001)
        carriers = sorted(carrier_pulses)
        index = 0
        while index < len(carriers):
            first = carriers[index]
            words = [arith.pack_sample(i, q) for i, q in carrier_pulses[first]]
            if index + 1 < len(carriers) and carriers[index + 1] == first + 1:
                words += [arith.pack_sample(i, q) for i, q in carrier_pulses[first + 1]]
                index += 1
            index += 1
            self.burst(0x400 + 128 * first, words)

    def clk_cycles(self):
        return math.ceil(self.clk_at(self.ring_time))

    def traffic_cycles(self):
        return sum(segment.cycles for segment, _ in self.segments)
