"""irbis-cfr cycle model"""
from collections import namedtuple

import arith

# Pipeline
INPUT_TO_STAGE = 2
STAGE_LATENCY = 289
OUTPUT_DELAY = 2
LATENCY = INPUT_TO_STAGE + 2 * STAGE_LATENCY + OUTPUT_DELAY
ALLOCATION_DELAY = 22
RESET_DELAY = 4

# Pulses and the background loop
PULSE_TAPS = 128
CENTER_TAP = 64
LAST_OFFSET = 4 * (PULSE_TAPS - 1 - CENTER_TAP)
SLOT_BUSY = 512
LAST_READ = 1 + 4 * (PULSE_TAPS - 1)
BUILD_DECISION = 48
GENERATOR_WRITE = 263
PASS_CYCLES = 272
DECISION_DELAY = 24
WINDOW_WORDS = 256

HISTORY = 1024
NEVER = -(1 << 40)
MAX_COUNT = 0xFFFF

CoreWord = namedtuple(
    "CoreWord",
    "duc_valid duc_data thr_valid thr_sel thr_value strobe rst_n ring_rst_n",
    defaults=(0, 0, 0, 0, 0, 0, 1, 1))
ZERO_WORD = (0, 0, 0, 0)


class ModelError(Exception):
    pass


class Ambiguous(ModelError):
    """The specification leaves this outcome open, so the vectors must avoid it."""


def unit_stage(unit):
    return (unit >> 1) + 1


def unit_lane(unit):
    return unit & 1


def threshold_index(stage, lane, antenna):
    return 8 * (stage - 1) + 4 * lane + antenna


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.peak_window = 1
        self.gain_floor = 0x1000
        self.weight_floor = 0x0400
        self.weight_step = 0x0100
        self.windows = 16
        self.carrier_enable = 0
        self.threshold = [0xFFFF] * 16
        self.carrier_freq = [0] * 8
        self.carrier_block = [0] * 8
        self.weight_init = [0x2000] * 8
        self.weight_ceil = [0xFFFF] * 8
        self.budget_sq1 = [0xFFFF] * 8
        self.budget_sq2 = [0xFFFF] * 8

    def window_length(self):
        return min(max(self.peak_window, 1), 4)

    def window_count(self):
        return self.windows or 1

    def budget(self, unit, carrier):
        return (self.budget_sq1 if unit < 2 else self.budget_sq2)[carrier]


class Pulse:
    __slots__ = ("peak", "error_i", "error_q", "taps_i", "taps_q")

    def __init__(self, peak, error, taps):
        self.peak = peak
        self.error_i, self.error_q = error
        self.taps_i, self.taps_q = taps


class Generator:
    def __init__(self):
        self.reset()

    def reset(self):
        # A reset leaves the SRAM banks unknown
        self.banks = [None, None]
        self.last_allocation = [NEVER] * 4

    def reads_done(self):
        return max(self.last_allocation) + LAST_READ + 1


class Capture:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = 0
        self.skip_count = 0
        self.filling = None
        self.next_bank = 0
        self.full = [False, False]
        self.words = [None, None]
        self.tags = [0, 0]
        self.full_order = []
        self.windows_started = 0

    def idle(self):
        return self.filling is None and not self.full_order

    def oldest_full(self):
        return self.full_order[0] if self.full_order else None

    def free(self, bank):
        if not self.full_order or self.full_order[0] != bank:
            raise ModelError("freeing a bank that is not the oldest full one")
        self.full_order.pop(0)
        self.full[bank] = False
        self.words[bank] = None

    def step(self, strobes, valid, antenna, word):
        # Mark pending carriers and count skipped symbols
        if strobes:
            for c in range(8):
                if (strobes >> c) & 1:
                    if (self.pending >> c) & 1:
                        self.skip_count = min(self.skip_count + 1, MAX_COUNT)
                    else:
                        self.pending |= 1 << c

        # Start a window on antenna 0
        if (self.filling is None and self.pending and not self.full[self.next_bank]
                and valid and antenna == 0):
            bank = self.next_bank
            self.filling = bank
            self.words[bank] = []
            self.tags[bank] = self.pending
            self.pending = 0
            self.windows_started += 1

        # Write the filling window
        if self.filling is not None:
            bank = self.filling
            self.words[bank].append(word if valid else ZERO_WORD)
            if len(self.words[bank]) == WINDOW_WORDS:
                self.full[bank] = True
                self.full_order.append(bank)
                self.next_bank = 1 - bank
                self.filling = None


class Stage:
    """One lane and stage: peak detector, allocation, generators, delay, combiner and capture"""

    def __init__(self, model, unit, generators):
        self.model = model
        self.unit = unit
        self.stage = unit_stage(unit)
        self.lane = unit_lane(unit)
        self.generators = [Generator() for _ in range(generators)]
        self.capture = Capture()
        self.stamp = [NEVER] * HISTORY
        self.sample_i = [0] * HISTORY
        self.sample_q = [0] * HISTORY
        self.antenna = [0] * HISTORY
        self.power = [0] * HISTORY
        self.threshold = [0] * HISTORY
        self.window = [1] * HISTORY
        self.stats = {"peaks": 0, "allocated": 0, "dropped": 0, "no_pulse": 0, "saturated": 0,
                      "most_busy": 0}
        self.peak_log = []
        self.reset()

    def reset(self):
        self.pulses = [[] for _ in range(4)]
        self.drop_count = 0
        self.pulse_valid = False
        self.bank_select = 0
        self.refused = False
        self.capture.reset()
        for generator in self.generators:
            generator.reset()

    def valid_at(self, m):
        return self.stamp[m % HISTORY] == m and m > self.model.reset_edge

    def power_at(self, m):
        return self.power[m % HISTORY] if self.valid_at(m) else 0

    def enter(self, m, sample):
        """Load the stage input register in cycle m with (i, q, antenna), or nothing."""
        if sample is None:
            return
        i, q, antenna = sample
        index = m % HISTORY
        registers = self.model.registers
        self.stamp[index] = m
        self.sample_i[index] = i
        self.sample_q[index] = q
        self.antenna[index] = antenna
        self.power[index] = arith.magnitude(i, q)
        self.threshold[index] = registers.threshold[threshold_index(self.stage, self.lane, antenna)]
        self.window[index] = registers.window_length()

    def detect(self, q):
        """Decide on the sample of cycle q - 22 and allocate it in cycle q."""
        p = q - ALLOCATION_DELAY
        if not self.valid_at(p):
            return
        index = p % HISTORY
        power = self.power[index]
        threshold = self.threshold[index]
        if power <= threshold * threshold:
            return
        for j in range(1, self.window[index] + 1):
            if power < self.power_at(p - 4 * j) or power <= self.power_at(p + 4 * j):
                return
        self.stats["peaks"] += 1
        self.peak_log.append((p, self.antenna[index], threshold))
        error = arith.clipping_error(self.sample_i[index], self.sample_q[index], threshold)
        self.allocate(q, p, self.antenna[index], error)

    def allocate(self, q, p, antenna, error):
        if not self.pulse_valid:
            self.stats["no_pulse"] += 1
            return
        excluded = self.model.builder.excluded_generator(self.unit)
        for g, generator in enumerate(self.generators):
            if g == excluded or q - generator.last_allocation[antenna] < SLOT_BUSY:
                continue
            taps = generator.banks[self.bank_select]
            if taps is None:
                raise ModelError(f"unit {self.unit} generator {g} allocated from an unwritten bank")
            generator.last_allocation[antenna] = q
            self.pulses[antenna].append(Pulse(p, error, taps))
            self.stats["allocated"] += 1
            busy = sum(q - other.last_allocation[antenna] < SLOT_BUSY for other in self.generators)
            self.stats["most_busy"] = max(self.stats["most_busy"], busy)
            return
        self.stats["dropped"] += 1
        self.drop_count = min(self.drop_count + 1, MAX_COUNT)

    def cancellation(self, m, antenna):
        total_i = 0
        total_q = 0
        running = self.pulses[antenna]
        finished = False
        for pulse in running:
            offset = m - pulse.peak
            if offset > LAST_OFFSET:
                finished = True
                continue
            if offset < -4 * CENTER_TAP:
                continue
            if offset & 3:
                raise ModelError(f"unit {self.unit}: a pulse meets a sample of another antenna")
            k = CENTER_TAP + (offset >> 2)
            product = arith.generator_product(pulse.error_i, pulse.error_q,
                                              pulse.taps_i[k], pulse.taps_q[k])
            total_i += product[0]
            total_q += product[1]
        if finished:
            self.pulses[antenna] = [p for p in running if m - p.peak <= LAST_OFFSET]
        return total_i, total_q

    def leave(self, c):
        """Output register in cycle c: (i, q, antenna, capture word), or None when invalid."""
        m = c - STAGE_LATENCY
        if not self.valid_at(m):
            return None
        index = m % HISTORY
        x_i = self.sample_i[index]
        x_q = self.sample_q[index]
        antenna = self.antenna[index]
        c_i, c_q = self.cancellation(m, antenna)
        y_i = arith.sat16(x_i - c_i)
        y_q = arith.sat16(x_q - c_q)
        if y_i != x_i - c_i or y_q != x_q - c_q:
            self.stats["saturated"] += 1
        return y_i, y_q, antenna, (x_i, x_q, arith.sat16(c_i), arith.sat16(c_q))


class Build:
    __slots__ = ("unit", "start", "taps", "generator", "next_change", "waits")

    def __init__(self, unit, start, taps):
        self.unit = unit
        self.start = start
        self.taps = taps
        self.generator = None
        self.next_change = start + BUILD_DECISION
        self.waits = []


class Builder:
    def __init__(self, model):
        self.model = model
        self.log = []
        self.reset()

    def reset(self):
        self.pending = 0
        self.last_served = 3
        self.build = None
        self.load_request = False
        self.load_open = False

    def busy(self):
        return self.build is not None

    def excluded_generator(self, unit):
        build = self.build
        if build is not None and build.unit == unit:
            return build.generator
        return None

    def step(self, c):
        model = self.model
        build = self.build
        if build is not None and c == build.next_change:
            unit = model.units[build.unit]
            if build.taps is None:
                # Refuse at the center tap
                unit.pulse_valid = False
                unit.refused = True
                model.refused_unclear[build.unit] = False
                self.build = None
                self.log.append((build.start, c, build.unit, "refused"))
            else:
                g = 0 if build.generator is None else build.generator + 1
                if g == len(unit.generators):
                    # Flip the bank select in cycle F
                    unit.bank_select ^= 1
                    unit.pulse_valid = True
                    if unit.refused:
                        model.refused_unclear[build.unit] = True
                    unit.refused = False
                    self.build = None
                    self.log.append((build.start, c, build.unit, "built", tuple(build.waits)))
                else:
                    # Write generator g once its reads are done. Running pulses keep their own
                    # taps, so the shadow bank can take the new ones now.
                    generator = unit.generators[g]
                    reads_done = max(c, generator.reads_done())
                    generator.banks[1 - unit.bank_select] = build.taps
                    build.generator = g
                    build.next_change = reads_done + GENERATOR_WRITE
                    build.waits.append(reads_done - c)

        if self.build is None:
            if self.load_request:
                if self.pending:
                    raise Ambiguous("a load and a build request meet at an idle builder")
                self.load_request = False
                self.load_open = True
            elif self.pending and not self.load_open:
                self.accept(c)

    def accept(self, c):
        model = self.model
        for offset in range(1, 5):
            unit = (self.last_served + offset) % 4
            if (self.pending >> unit) & 1:
                break
        self.pending &= ~(1 << unit)
        self.last_served = unit
        taps = arith.combined_pulse(model.tracker.weights[unit], model.registers.carrier_enable,
                                    model.library, model.registers.gain_floor)
        if taps is not None:
            taps = (tuple(t[0] for t in taps), tuple(t[1] for t in taps))
        self.build = Build(unit, c, taps)


class Channelizer:
    def __init__(self, model):
        self.model = model
        self.log = []
        self.reset()

    def reset(self):
        self.last_served = 3
        self.job = None
        self.pass_count = 0
        self.last_pass = 0
        self.last_signal = [0] * 4
        self.last_error = [0] * 4

    def busy(self):
        return self.job is not None

    def step(self, c):
        model = self.model
        job = self.job

        # Deliver a pass result, then free the bank
        if job is not None:
            unit, bank, carriers, sigma, done = job
            if done < len(carriers) and c == sigma + PASS_CYCLES * (done + 1):
                self.deliver(unit, bank, carriers[done], c)
                job[4] = done + 1
            if c == sigma + 1 + PASS_CYCLES * len(carriers):
                model.units[unit].capture.free(bank)
                self.job = None
                model.tracker.window_done(unit, c)

        # Serve the next unit with a full bank
        if self.job is None:
            for offset in range(1, 5):
                unit = (self.last_served + offset) % 4
                capture = model.units[unit].capture
                bank = capture.oldest_full()
                if bank is not None:
                    tags = capture.tags[bank] & model.registers.carrier_enable
                    carriers = [carrier for carrier in range(8) if (tags >> carrier) & 1]
                    self.job = [unit, bank, carriers, c, 0]
                    self.last_served = unit
                    break

    def deliver(self, unit, bank, carrier, c):
        model = self.model
        registers = model.registers
        words = model.units[unit].capture.words[bank]
        signal, error = arith.channelizer_pass(
            words, registers.carrier_freq[carrier], arith.block_length(registers.carrier_block[carrier]))
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.last_pass = unit | (carrier << 2) | (self.pass_count << 16)
        self.last_signal = signal
        self.last_error = error
        self.log.append((c, unit, carrier, tuple(signal), tuple(error)))
        model.tracker.add(unit, carrier, signal, error)


class Tracker:
    def __init__(self, model):
        self.model = model
        self.log = []
        self.reset()

    def reset(self):
        self.weights = [[0] * 8 for _ in range(4)]
        self.committed = False
        self.sums = [[[0] * 4 for _ in range(8)] for _ in range(4)]
        self.count = [0] * 4
        self.frozen = [False] * 4
        self.applies = []

    def busy(self):
        return bool(self.applies)

    def commit(self):
        init = self.model.registers.weight_init
        self.weights = [list(init) for _ in range(4)]
        self.committed = True
        for unit in range(4):
            self.clear(unit)
        self.frozen = [False] * 4
        self.applies = []

    def clear(self, unit):
        self.sums[unit] = [[0] * 4 for _ in range(8)]
        self.count[unit] = 0

    def add(self, unit, carrier, signal, error):
        budget = self.model.registers.budget(unit, carrier)
        sums = self.sums[unit][carrier]
        for a in range(4):
            sums[a] = arith.wrap49(sums[a] + arith.budget_term(error[a], signal[a], budget))

    def window_done(self, unit, c):
        self.count[unit] += 1
        if self.count[unit] >= self.model.registers.window_count():
            self.decide(unit, c)
            self.clear(unit)

    def decide(self, unit, c):
        registers = self.model.registers
        if self.applies:
            raise Ambiguous(f"tracker decisions of units {self.applies[-1][1]} and {unit} "
                            f"less than {DECISION_DELAY} cycles apart")
        enables = registers.carrier_enable
        if enables == 0:
            raise Ambiguous(f"tracker decision of unit {unit} with no carrier enabled")
        over = [any(s > 0 for s in self.sums[unit][carrier]) for carrier in range(8)]
        weights, frozen = arith.weight_move(self.weights[unit], enables, over, registers.weight_step,
                                            registers.weight_floor, registers.weight_ceil)
        if self.frozen[unit] and not frozen:
            raise Ambiguous(f"unit {unit} decides again after it froze, with a carrier under budget")
        self.applies.append((c + DECISION_DELAY, unit, weights, frozen))
        self.log.append((c, unit, enables, tuple(over), tuple(self.weights[unit]), tuple(weights),
                         frozen))

    def step(self, c):
        # Put a decision in force, 24 cycles after it was taken
        if self.applies and self.applies[0][0] == c:
            _, unit, weights, frozen = self.applies.pop(0)
            if frozen:
                self.frozen[unit] = True
            elif weights != self.weights[unit]:
                self.weights[unit] = weights
                self.model.builder.pending |= 1 << unit


class CfrModel:
    """Cycle model of irbis_cfr in the clk domain"""

    def __init__(self, level):
        generators = level.generators
        if not 2 <= generators <= 5:
            raise ValueError("GENERATORS must be 2 to 5")
        self.generators = generators
        self.chip_id = level.chip_id
        self.registers = Registers()
        self.library = [[None] * PULSE_TAPS for _ in range(8)]
        self.units = [Stage(self, unit, generators) for unit in range(4)]
        self.builder = Builder(self)
        self.channelizer = Channelizer(self)
        self.tracker = Tracker(self)
        self.cycle = -1
        self.reset_edge = -1
        self.rst_history = [1] * RESET_DELAY
        self.pending_writes = []
        self.reset()

    def reset(self):
        self.registers.reset()
        for unit in self.units:
            unit.reset()
        self.builder.reset()
        self.channelizer.reset()
        self.tracker.reset()

        # A reset leaves the library unknown
        self.library = [[None] * PULSE_TAPS for _ in range(8)]
        self.input_register = None
        self.input_pipe = None
        self.slot = 0
        self.slot_origin = None
        self.strobe_pipe = [0, 0]
        self.threshold_port = None
        self.output_pipe = [None, None]
        self.output = (0, 0)
        self.in_reset = True
        self.refused_unclear = [False] * 4

    # Register file

    def write(self, address, data):
        """Ring write, performed by the register file at the next edge."""
        self.pending_writes.append((address & 0xFFF, data & arith.MASK32))

    def apply_write(self, address, data, dpd_index):
        registers = self.registers
        if address == 0x001:
            self.command(data)
        elif address == 0x003:
            registers.peak_window = data & 7
        elif address == 0x004:
            registers.gain_floor = data & 0xFFFF
        elif address == 0x005:
            registers.weight_floor = data & 0xFFFF
        elif address == 0x006:
            registers.weight_step = data & 0xFFFF
        elif address == 0x007:
            registers.windows = data & 0x7F
        elif address == 0x008:
            registers.carrier_enable = data & 0xFF
        elif 0x010 <= address < 0x020:
            if address - 0x010 != dpd_index:
                registers.threshold[address - 0x010] = data & 0xFFFF
        elif 0x020 <= address < 0x028:
            registers.carrier_freq[address - 0x020] = data & 0xFFFF
        elif 0x028 <= address < 0x030:
            registers.carrier_block[address - 0x028] = data & 0x3F
        elif 0x030 <= address < 0x038:
            registers.weight_init[address - 0x030] = data & 0xFFFF
        elif 0x038 <= address < 0x040:
            registers.weight_ceil[address - 0x038] = data & 0xFFFF
        elif 0x040 <= address < 0x048:
            registers.budget_sq1[address - 0x040] = data & 0xFFFF
        elif 0x048 <= address < 0x050:
            registers.budget_sq2[address - 0x048] = data & 0xFFFF
        elif 0x050 <= address < 0x054:
            self.units[address - 0x050].drop_count = 0
        elif 0x054 <= address < 0x058:
            self.units[address - 0x054].capture.skip_count = 0
        elif 0x400 <= address < 0x800:
            if self.builder.load_open:
                self.library[(address - 0x400) >> 7][address & 0x7F] = arith.unpack_sample(data)

    def command(self, data):
        builder = self.builder
        load = data & 1
        commit = (data >> 1) & 1
        if load and commit:
            raise Ambiguous("COMMAND with LOAD and COMMIT together")
        if load:
            if builder.pending and not builder.busy():
                raise Ambiguous("LOAD while a build request waits")
            builder.load_request = True
        if commit:
            if builder.load_request or builder.busy():
                raise Ambiguous("COMMIT while a load waits to open or a build runs")
            builder.load_open = False
            self.tracker.commit()
            builder.pending |= 0xF
            for unit in range(4):
                if self.units[unit].refused:
                    self.refused_unclear[unit] = True

    def read(self, address):
        """Register value in the current cycle, as a ring read returns it."""
        address &= 0xFFF
        registers = self.registers
        if address == 0x000:
            return self.chip_id
        if address == 0x001:
            raise Ambiguous("read of the write-only COMMAND register")
        if address == 0x002:
            return self.status()
        if address == 0x003:
            return registers.peak_window
        if address == 0x004:
            return registers.gain_floor
        if address == 0x005:
            return registers.weight_floor
        if address == 0x006:
            return registers.weight_step
        if address == 0x007:
            return registers.windows
        if address == 0x008:
            return registers.carrier_enable
        if 0x010 <= address < 0x020:
            return registers.threshold[address - 0x010]
        if 0x020 <= address < 0x028:
            return registers.carrier_freq[address - 0x020]
        if 0x028 <= address < 0x030:
            return registers.carrier_block[address - 0x028]
        if 0x030 <= address < 0x038:
            return registers.weight_init[address - 0x030]
        if 0x038 <= address < 0x040:
            return registers.weight_ceil[address - 0x038]
        if 0x040 <= address < 0x048:
            return registers.budget_sq1[address - 0x040]
        if 0x048 <= address < 0x050:
            return registers.budget_sq2[address - 0x048]
        if 0x050 <= address < 0x054:
            return self.units[address - 0x050].drop_count
        if 0x054 <= address < 0x058:
            return self.units[address - 0x054].capture.skip_count
        if 0x060 <= address < 0x080:
            unit = (address - 0x060) >> 3
            carrier = address & 7
            if self.tracker.committed and not (registers.carrier_enable >> carrier) & 1:
                raise Ambiguous(f"read of the weight of disabled carrier {carrier}")
            return self.tracker.weights[unit][carrier]
        if address == 0x080:
            return self.channelizer.last_pass
        if 0x081 <= address < 0x085:
            return self.channelizer.last_signal[address - 0x081]
        if 0x085 <= address < 0x089:
            return self.channelizer.last_error[address - 0x085]
        if 0x400 <= address < 0x800:
            tap = self.library[(address - 0x400) >> 7][address & 0x7F]
            if tap is None:
                raise ModelError(f"read of library word {address:03x}, which is unknown")
            return arith.pack_sample(*tap)
        return 0

    def status(self):
        value = int(self.builder.load_open) | (int(self.builder.busy()) << 1)
        for unit in range(4):
            stage = self.units[unit]
            value |= int(stage.pulse_valid) << (4 + unit)
            value |= int(self.tracker.frozen[unit]) << (8 + unit)
            value |= int(stage.refused) << (12 + unit)
        return value | (self.builder.pending << 16)

    def status_unclear_mask(self):
        """STATUS bits whose value the specification leaves open in this state."""
        return sum(1 << (12 + unit) for unit in range(4) if self.refused_unclear[unit])

    # State for the run

    def loop_idle(self):
        return (all(unit.capture.idle() for unit in self.units) and not self.channelizer.busy()
                and not self.tracker.busy() and self.builder_idle())

    def builder_idle(self):
        return not self.builder.busy() and not self.builder.pending and not self.builder.load_request

    def data_path_empty(self):
        c = self.cycle
        for unit in self.units:
            if any(unit.valid_at(m) for m in range(c - STAGE_LATENCY - 4, c + 1)):
                return False
        idle_output = all(stage is None or stage == [None, None] for stage in self.output_pipe)
        return (self.input_register is None and self.input_pipe is None and idle_output
                and self.output == (0, 0))

    def input_slot(self):
        return self.slot if self.input_register is not None else None

    # Cycle

    def step(self, word):
        """Advance one clk edge with the port values of this cycle; returns (dpd_valid, dpd_data)."""
        c = self.cycle + 1
        self.cycle = c

        # Clear every register four edges after rst_n is sampled low
        reset_now = not self.rst_history[0]
        self.rst_history = self.rst_history[1:] + [word.rst_n]
        if reset_now:
            self.reset()
            self.reset_edge = c
            if self.pending_writes:
                raise ModelError("ring write during a core reset")
            return self.output
        self.in_reset = False

        # Write the register file, keeping a DPD update over a ring write of its threshold. A DPD
        # update of zero writes nothing, so a ring write of the same threshold goes through.
        port = self.threshold_port
        if port is not None and port[1] == 0:
            port = None
        dpd_index = port[0] if port is not None else None
        for address, data in self.pending_writes:
            self.apply_write(address, data, dpd_index)
        self.pending_writes = []
        if port is not None:
            self.registers.threshold[port[0]] = port[1]

        # Step the background loop
        self.tracker.step(c)
        self.builder.step(c)
        self.channelizer.step(c)

        # Load the port registers
        self.threshold_port = (word.thr_sel & 15, word.thr_value & 0xFFFF) if word.thr_valid else None
        strobes = self.strobe_pipe[1]
        self.strobe_pipe = [word.strobe & 0xFF, self.strobe_pipe[0]]
        stage_input = self.input_pipe
        self.input_pipe = self.input_register
        if word.duc_valid and self.slot_origin is None:
            self.slot_origin = c
        self.slot = (c - self.slot_origin) & 3 if self.slot_origin is not None else 0
        self.input_register = (word.duc_data, self.slot) if word.duc_valid else None

        # Run stage 1 on the input register of two cycles back
        first = []
        for lane in range(2):
            unit = self.units[lane]
            if stage_input is not None:
                data, slot = stage_input
                unit.enter(c, arith.unpack_sample(data >> (32 * lane)) + (slot,))
            first.append(unit.leave(c))

        # Run stage 2 on the stage 1 output register
        second = []
        for lane in range(2):
            unit = self.units[2 + lane]
            sample = first[lane]
            unit.enter(c, sample[:3] if sample is not None else None)
            second.append(unit.leave(c))

        # Feed the captures
        for index, unit in enumerate(self.units):
            sample = (first + second)[index]
            capture = unit.capture
            if strobes or capture.filling is not None or (capture.pending and sample is not None):
                if sample is None:
                    capture.step(strobes, False, 0, ZERO_WORD)
                else:
                    capture.step(strobes, True, sample[2], sample[3])

        # Allocate the peaks decided in this cycle
        for unit in self.units:
            unit.detect(c)

        # Load the output register
        final = self.output_pipe[1]
        self.output_pipe = [second, self.output_pipe[0]]
        if final is None or final[0] is None:
            self.output = (0, 0)
        else:
            data = 0
            for lane in range(2):
                data |= arith.pack_sample(final[lane][0], final[lane][1]) << (32 * lane)
            self.output = (1, data)
        return self.output
