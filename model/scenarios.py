"""Runs of the testbench"""
import math
import random

import arith
from cfr_model import INPUT_TO_STAGE, LATENCY, STAGE_LATENCY, threshold_index
from run import CLOCKS_PER_RING, IN_RESET, Run, Segment

RATE_MHZ = 368.64
MIN_CORE_RESET = 6
MIN_RING_RESET = 8
CORE_RESET_CYCLES = math.ceil(60.0 / 0.678168)
RING_RESET_CYCLES = math.ceil(80.0 / 0.678168)
DUC_WAIT = 16
TAIL = 700


# Signals

def nco_increment(mhz):
    return round(mhz / RATE_MHZ * 65536) & 0xFFFF


def carrier_pulse(mhz, bandwidth_mhz, amplitude):
    """Band-limited pulse of one carrier, 128 (I, Q) taps with a real center tap 64."""
    taps = []
    for k in range(128):
        n = k - 64
        window = 0.42 + 0.5 * math.cos(math.pi * n / 64) + 0.08 * math.cos(2 * math.pi * n / 64)
        x = bandwidth_mhz / RATE_MHZ * n
        shape = 1.0 if n == 0 else math.sin(math.pi * x) / (math.pi * x)
        phase = 2 * math.pi * mhz / RATE_MHZ * n
        value = amplitude * window * shape
        taps.append((round(value * math.cos(phase)), round(value * math.sin(phase))))
    return taps


def tones(rng, bands, count):
    result = []
    for mhz, bandwidth, level in bands:
        for _ in range(count):
            frequency = mhz + rng.uniform(-bandwidth / 2, bandwidth / 2)
            result.append((2 * math.pi * frequency / RATE_MHZ, rng.uniform(0, 2 * math.pi), level))
    return result


def antenna_signal(rng, count, bands, rms, tone_count=8, ramp=0):
    """Sum of tones in the carrier bands, scaled to an RMS level and saturated like the DUC."""
    tone_list = tones(rng, bands, tone_count)
    raw = []
    for n in range(count):
        re = im = 0.0
        for omega, phase, level in tone_list:
            re += level * math.cos(omega * n + phase)
            im += level * math.sin(omega * n + phase)
        raw.append((re, im))
    power = math.sqrt(sum(a * a + b * b for a, b in raw) / count)
    samples = []
    for n, (re, im) in enumerate(raw):
        scale = rms / power * (max(0.02, min(1.0, n / ramp)) if ramp else 1.0)
        samples.append((arith.sat16(round(re * scale)), arith.sat16(round(im * scale))))
    return samples


def lane_signals(rng, count, bands, rms, ramp=0):
    tone_count = 16 if len(bands) == 1 else 8
    return [[antenna_signal(rng, count, bands, rms, tone_count, ramp) for _ in range(4)]
            for _ in range(2)]


def with_magnitude(sample, magnitude):
    """The sample scaled to a magnitude, keeping its phase."""
    i, q = sample
    size = math.hypot(i, q)
    if size == 0:
        i, size = 1, 1.0
    return arith.sat16(round(i * magnitude / size)), arith.sat16(round(q * magnitude / size))


# Configuration

class Carrier:
    def __init__(self, index, mhz, bandwidth, block=16, init=0x4000, ceil=0xFFFF,
                 budget1=0xFFFF, budget2=0xFFFF, amplitude=20000):
        self.index = index
        self.mhz = mhz
        self.bandwidth = bandwidth
        self.block = block
        self.init = init
        self.ceil = ceil
        self.budget1 = budget1
        self.budget2 = budget2
        self.amplitude = amplitude

    def pulse(self):
        return carrier_pulse(self.mhz, self.bandwidth, self.amplitude)


def evm_budget_sq(evm):
    """BUDGET_SQ of an EVM budget, Q0.16."""
    return min(round(evm * evm * 65536), 0xFFFF)


def configure(run, carriers, thresholds, peak_window=1, gain_floor=0x1000, weight_floor=0x0400,
              weight_step=0x0100, windows=16, enable=None):
    """Write the control and carrier registers in two bursts."""
    if enable is None:
        enable = sum(1 << c.index for c in carriers)
    run.burst(0x003, [peak_window, gain_floor, weight_floor, weight_step, windows, enable])
    freq = [0] * 8
    block = [0] * 8
    init = [0x2000] * 8
    ceil = [0xFFFF] * 8
    budget1 = [0xFFFF] * 8
    budget2 = [0xFFFF] * 8
    for c in carriers:
        freq[c.index] = nco_increment(c.mhz)
        block[c.index] = c.block & 63
        init[c.index] = c.init
        ceil[c.index] = c.ceil
        budget1[c.index] = c.budget1
        budget2[c.index] = c.budget2
    run.burst(0x010, list(thresholds) + freq + block + init + ceil + budget1 + budget2)


def stage_thresholds(stage1, stage2):
    """Sixteen thresholds from per-lane lists (or one value) for each stage."""
    values = [0] * 16
    for stage, setting in ((1, stage1), (2, stage2)):
        for lane in range(2):
            for antenna in range(4):
                if isinstance(setting, int):
                    value = setting
                elif isinstance(setting[lane], int):
                    value = setting[lane]
                else:
                    value = setting[lane][antenna]
                values[threshold_index(stage, lane, antenna)] = value
    return values


def load_and_commit(run, carriers):
    run.load({c.index: c.pulse() for c in carriers})
    run.commit()


def describe(run):
    model = run.model
    lines = []
    for unit in model.units:
        stats = unit.stats
        lines.append(f"unit {unit.unit}: {stats['peaks']} peaks, {stats['allocated']} pulses, "
                     f"{stats['dropped']} dropped, {stats['no_pulse']} without pulse, "
                     f"{stats['saturated']} saturated outputs, {unit.capture.windows_started} windows")
    builds = [entry for entry in model.builder.log if entry[3] == "built"]
    refusals = [entry for entry in model.builder.log if entry[3] == "refused"]
    lines.append(f"{len(builds)} builds, {len(refusals)} refused, {len(model.channelizer.log)} passes, "
                 f"{len(model.tracker.log)} decisions")
    return lines


# Checks of each run's purpose

def require(condition, run, purpose):
    if not condition:
        raise AssertionError(f"{run.name}: {purpose}")


def builds_during(run, first, last):
    """Builds whose bank flip falls between two absolute cycles."""
    return [entry for entry in run.model.builder.log
            if entry[3] == "built" and first <= entry[1] <= last]


def busy_at_reset(run, cycle):
    """Step to the cycle before a reset takes effect and check that the loop is at work."""
    run.advance_to(cycle)
    model = run.model
    filling = any(unit.capture.filling is not None for unit in model.units)
    require(filling and model.channelizer.busy(), run,
            "the reset must meet a filling window and a running pass")


def check_latency_marker(run, number):
    """Check that the first input sample leaves unchanged, so that the testbench can time it."""
    segment, expect = run.segments[number]
    first = segment.valid.index(1)
    valid, data = expect[first + LATENCY]
    require(valid and data == segment.data[first], run, "the first sample leaves unchanged")
    earlier = [i for i in range(first + LATENCY) if expect[i][0] and expect[i][1] == data]
    require(not earlier, run, "the first sample's value leaves no earlier")


def in_traffic_frame_at(run, cycle):
    """Idle the ring until a frame starting now falls on segment cycle `cycle` or just after."""
    ring_time = run.active["start"] / CLOCKS_PER_RING + cycle / CLOCKS_PER_RING
    run.idle_until(math.ceil(ring_time))


# Runs

def output_evm(run, segment_number, lane, carrier, first, last):
    """EVM of one carrier per antenna at the block output, over capture windows of samples first
    to last, measured with the channelizer's own pass on the input and on input minus output."""
    segment, expect = run.segments[segment_number]
    registers = run.model.registers
    frequency = registers.carrier_freq[carrier]
    block = arith.block_length(registers.carrier_block[carrier])
    signal = [0] * 4
    error = [0] * 4
    for window in range(first // 64, last // 64):
        words = []
        for j in range(256):
            cycle = 4 * (64 * window + j // 4) + j % 4
            x = arith.unpack_sample((segment.word(cycle).duc_data >> (32 * lane)) & 0xFFFFFFFF)
            y = arith.unpack_sample((expect[cycle + LATENCY][1] >> (32 * lane)) & 0xFFFFFFFF)
            words.append((x[0], x[1], x[0] - y[0], x[1] - y[1]))
        window_signal, window_error = arith.channelizer_pass(words, frequency, block)
        for antenna in range(4):
            signal[antenna] += window_signal[antenna]
            error[antenna] += window_error[antenna]
    return [math.sqrt(e / s) if s else 0.0 for s, e in zip(signal, error)]


def workload(level):
    """Sustained full-rate traffic on both lanes, with the background loop steering the weights.

    Three carriers are enabled and strobed on every symbol, with WINDOWS at 1, so every unit
    decides after each window. Carrier 0 has a tight budget and gives weight to carriers 1 and 2,
    which requests rebuilds that swap banks while peaks keep arriving in both stages. The input is
    continuous, so the testbench measures 2,000 samples per 1,000 cycles and the latency of 582.
    Once the weights have been steered, every carrier's EVM at the block output stays
    within the sum of its two stage budgets, because the two stages' errors add in amplitude.
    More than two generators cut about half again as many peaks, and the weights then need a
    step of 0x1800 to be steered within the three symbols.
    """
    run = Run("workload", level)
    rng = random.Random(101)
    tight = evm_budget_sq(0.02)
    loose = evm_budget_sq(0.5)
    carriers = [Carrier(0, -60.0, 20.0, block=32, budget1=tight, budget2=tight),
                Carrier(1, 10.0, 20.0, block=32, budget1=loose, budget2=loose),
                Carrier(2, 70.0, 20.0, block=32, budget1=loose, budget2=loose)]
    step = 0x0800 if level.generators == 2 else 0x1800
    configure(run, carriers, stage_thresholds(13000, 12500), windows=1, weight_step=step)
    load_and_commit(run, carriers)

    samples = 4600
    cycles = 4 * samples + TAIL
    segment = Segment(cycles)
    bands = [(c.mhz, 8.0, 1.0) for c in carriers]
    segment.place(0, lane_signals(rng, samples, bands, 6000, ramp=120))
    for symbol in range(3):
        segment.strobe_at(1200 + 4000 * symbol, 0x07)
    start = run.traffic(segment)
    run.wait()
    for unit in range(4):
        for carrier in carriers:
            run.read(0x060 + 8 * unit + carrier.index)
    run.read(0x002)
    run.end()
    check_latency_marker(run, 0)
    model = run.model
    require(all(unit.stats["peaks"] for unit in model.units), run, "peaks in both stages")
    require(builds_during(run, start, start + 4 * samples), run, "a rebuild during traffic")

    # Check the output EVM against the sum of the stage budgets. Start at sample 3,072 (cycle
    # 12,288), when the second symbol's decisions and their rebuilds are done, because the first
    # windows run on the initial weights.
    for carrier in carriers:
        budget = math.sqrt(carrier.budget1 / 65536) + math.sqrt(carrier.budget2 / 65536)
        for lane in range(2):
            evm = output_evm(run, 0, lane, carrier.index, 3072, samples)
            require(max(evm) <= budget, run,
                    f"carrier {carrier.index} lane {lane} output EVM within {budget:.3f}")
    return run


def reset_core(level):
    """A core reset of minimum length in mid-traffic at full scale, then reconfiguration.

    The reset (89 cycles, 60 ns) falls while peaks are cut, a pass runs and a window fills. The
    delay SRAMs still hold samples from before the reset, which must never reach the output, and
    every output cycle is compared through the reset. DPD threshold updates during the reset are
    ignored. The DUC resumes 16 cycles after rst_n rises, starting with antenna 0, and its samples
    pass unchanged because no pulse is valid. Reads from about 44 cycles after rst_n rises show
    the registers at their reset values. Frames during a longer reset return IN_RESET. The library
    is reloaded, the block reconfigured, and traffic with peaks is compared again.
    """
    run = Run("reset_core", level)
    rng = random.Random(202)
    carrier = Carrier(0, 30.0, 20.0, block=32, init=0x8000, budget1=evm_budget_sq(0.05),
                      budget2=evm_budget_sq(0.05))
    thresholds = stage_thresholds(20000, 19000)
    configure(run, [carrier], thresholds, windows=2)
    load_and_commit(run, [carrier])

    # Reset the core in mid-traffic, then resume with the reset configuration
    reset_at = 6000
    resume = reset_at + CORE_RESET_CYCLES + DUC_WAIT
    after = 500
    segment = Segment(resume + 4 * after + TAIL)
    band = [(carrier.mhz, 8.0, 1.0)]
    segment.place(0, lane_signals(rng, reset_at // 4, band, 11000, ramp=60))
    segment.core_reset(reset_at, CORE_RESET_CYCLES)
    segment.threshold_update(reset_at + 20, threshold_index(1, 0, 0), 1000, hold=8)
    segment.threshold_update(reset_at + 60, threshold_index(2, 1, 3), 2000)
    segment.place(resume, lane_signals(rng, after, band, 11000))
    segment.strobe_at(2000, 0x01)
    segment.strobe_at(reset_at - 550, 0x01)
    segment.strobe_at(reset_at - 120, 0x01)
    start = run.traffic(segment)
    in_traffic_frame_at(run, 1000)
    run.read(0x010)
    busy_at_reset(run, start + reset_at + 3)
    in_traffic_frame_at(run, reset_at + CORE_RESET_CYCLES + 44)
    run.read(0x010)
    run.read(0x01F)
    run.read(0x002)
    run.read(0x060)
    run.read(0x008)
    run.read(0x050)
    run.read(0x054)
    run.read(0x080)
    run.wait()

    # Send frames while the core is held in reset
    run.core_reset(36, go_on=True)
    run.idle(5)
    run.status(0x000, IN_RESET)
    run.status(0x003, IN_RESET)
    run.idle(6)
    run.read(0x000)

    # Reconfigure and run traffic with peaks again
    configure(run, [carrier], thresholds, windows=2)
    load_and_commit(run, [carrier])
    samples = 1800
    segment = Segment(4 * samples + TAIL)
    segment.place(0, lane_signals(rng, samples, band, 11000, ramp=60))
    segment.strobe_at(1500, 0x01)
    segment.strobe_at(3500, 0x01)
    run.traffic(segment)
    run.wait()
    for unit in range(4):
        run.read(0x050 + unit)
    run.read(0x080)
    run.end()
    return run


def reset_ring(level):
    """A ring reset of minimum length in mid-traffic, which must not disturb the data path.

    Traffic with peaks runs on both lanes while the ring node is reset for 8 ring cycles (80 ns).
    Every output cycle is compared, the loop measures and decides across the reset, and a read
    right after it (four ring cycles after release) returns the configured value, so the register
    file kept its state. The input also drops duc_valid for a few cycles, and those samples keep
    their antenna slots. After the traffic, further ring resets empty the command FIFO when its
    first entry last held a read and then, four times, a write, and the write and read that follow
    each one must be performed.
    """
    run = Run("reset_ring", level)
    rng = random.Random(303)
    carriers = [Carrier(0, -30.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.02),
                        budget2=evm_budget_sq(0.02)),
                Carrier(1, 40.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.5),
                        budget2=evm_budget_sq(0.5))]
    thresholds = stage_thresholds(13000, 12500)
    configure(run, carriers, thresholds, windows=1, weight_step=0x0400)
    load_and_commit(run, carriers)

    samples = 2000
    segment = Segment(4 * samples + TAIL)
    segment.place(0, lane_signals(rng, samples, [(c.mhz, 8.0, 1.0) for c in carriers], 6000, ramp=60))
    segment.gap(3001, 37)
    segment.strobe_at(1000, 0x03)
    segment.strobe_at(4500, 0x03)
    run.traffic(segment)
    in_traffic_frame_at(run, 2000)
    run.read(0x015)
    run.ring_reset(MIN_RING_RESET)
    run.read(0x015)
    run.read(0x000)
    run.wait()
    for unit in range(4):
        run.read(0x050 + unit)
        run.read(0x060 + 8 * unit)
        run.read(0x061 + 8 * unit)
    run.read(0x080)

    # Reset the ring with reads only in the command FIFO, then with a write in its first entry
    run.ring_reset(MIN_RING_RESET)
    for address in (0x000, 0x015, 0x003):
        run.read(address)
    for gap in range(4):
        run.ring_reset(MIN_RING_RESET)
        run.write(0x027, 0x100 + gap)
        run.read(0x027)
        run.idle(gap)
    run.ring_reset(MIN_RING_RESET)
    run.write(0x027, 0x200)
    run.read(0x027)
    run.read(0x000)
    run.end()
    return run


def reset_both(level):
    """Both resets together at their minimum lengths in mid-traffic, then reconfiguration.

    rst_n is low for 89 cycles and ring_rst_n for 118 cycles from the same cycle, while a pass runs
    and windows fill. The output is compared through both resets, the registers read their reset
    values afterwards, and after the library is reloaded and the block reconfigured, traffic with
    peaks is compared again.
    """
    run = Run("reset_both", level)
    rng = random.Random(404)
    carrier = Carrier(3, -80.0, 20.0, block=0, init=0x8000, budget1=evm_budget_sq(0.05),
                      budget2=evm_budget_sq(0.05))
    thresholds = stage_thresholds(11000, 10500)
    configure(run, [carrier], thresholds, windows=2)
    load_and_commit(run, [carrier])

    reset_at = 5000
    segment = Segment(reset_at + RING_RESET_CYCLES + TAIL)
    band = [(carrier.mhz, 6.0, 1.0)]
    segment.place(0, lane_signals(rng, reset_at // 4, band, 6000, ramp=60))
    segment.core_reset(reset_at, CORE_RESET_CYCLES)
    segment.ring_reset(reset_at, RING_RESET_CYCLES)
    segment.strobe_at(reset_at - 600, 0x08)
    segment.strobe_at(reset_at - 150, 0x08)
    start = run.traffic(segment)
    busy_at_reset(run, start + reset_at + 3)
    run.wait()
    run.read(0x000)
    run.read(0x002)
    run.read(0x010)
    run.read(0x063)
    run.read(0x080)

    configure(run, [carrier], thresholds, windows=2)
    load_and_commit(run, [carrier])
    samples = 1800
    segment = Segment(4 * samples + TAIL)
    segment.place(0, lane_signals(rng, samples, band, 6000, ramp=60))
    segment.strobe_at(1500, 0x08)
    segment.strobe_at(3500, 0x08)
    run.traffic(segment)
    run.wait()
    for unit in range(4):
        run.read(0x050 + unit)
    run.read(0x080)
    run.end()
    return run


def ring_burst(level):
    """Burst loads of two carriers, a read-back of every word, and the register fields.

    Carriers 1 and 2 share library words, so the second burst checks the read-modify-write that
    keeps the first. All 128 taps of carrier 2 are read back with back-to-back single reads, and
    every eighth tap of carrier 1. Writes of all ones show which register bits exist, writes to
    read-only and unlisted addresses are ignored, the thresholds are written in one burst, and a
    library write with no load open is ignored. A short run with peaks then uses both pulses.
    """
    run = Run("ring_burst", level)
    rng = random.Random(505)

    # Write all ones, read-only and unlisted addresses
    for address, data in ((0x003, 0xFFFFFFFF), (0x007, 0xFFFFFFFF), (0x02A, 0xFFFFFFFF),
                          (0x004, 0xFFFF1234), (0x000, 0x12345678), (0x00C, 0xFFFFFFFF),
                          (0x080, 0x00000005), (0x050, 0x0000FFFF), (0x061, 0x00001111)):
        run.write(address, data)
        run.read(address)
    run.read(0x058)
    run.read(0x3FF)
    run.read(0x9AB)

    # Configure by burst
    carriers = [Carrier(1, -45.0, 30.0, block=16, init=0x5000, budget1=evm_budget_sq(0.5),
                        budget2=evm_budget_sq(0.5)),
                Carrier(2, 45.0, 30.0, block=16, init=0x5000, budget1=evm_budget_sq(0.5),
                        budget2=evm_budget_sq(0.5))]
    configure(run, carriers, stage_thresholds(12500, 12000))
    for index in (0x010, 0x01F, 0x021, 0x022, 0x029, 0x049):
        run.read(index)

    # Load one carrier a burst and read the taps back
    run.write(0x001, 1)
    run.poll(0x002, 0x0001, 0x0001)
    for carrier in carriers:
        words = [arith.pack_sample(i, q) for i, q in carrier.pulse()]
        run.burst(0x400 + 128 * carrier.index, words)
    for k in range(128):
        run.read(0x400 + 128 * 2 + k)
    for k in range(0, 128, 8):
        run.read(0x400 + 128 * 1 + k)
    run.commit()
    run.read(0x002)

    # Write the library with the load closed, which is ignored
    run.write(0x400 + 128 + 64, 0x7FFF7FFF)
    run.read(0x400 + 128 + 64)

    samples = 1200
    segment = Segment(4 * samples + TAIL)
    segment.place(0, lane_signals(rng, samples, [(c.mhz, 10.0, 1.0) for c in carriers], 6000,
                                  ramp=60))
    run.traffic(segment, wait=True)
    for unit in range(4):
        run.read(0x050 + unit)
    run.end()
    return run


STROBE_CARRIERS = [(-150.0, 0), (-110.0, 32), (-70.0, 16), (-30.0, 8), (10.0, 4), (50.0, 3),
                   (90.0, 1), (130.0, 12)]


def read_between_passes(run, address):
    """Read a register that a pass result changes, at a time when no result arrives."""
    model = run.model
    while True:
        access = round(run.clk_at(run.ring_time + 4.5))
        run.advance_to(access - 40)
        job = model.channelizer.job
        arrivals = []
        if job is not None:
            unit, bank, carriers, sigma, done = job
            arrivals = [sigma + 272 * (i + 1) for i in range(done, len(carriers))]
        if all(abs(arrival - access) > 45 for arrival in arrivals):
            return run.read(address)
        run.idle(3)


def strobes(level):
    """Symbol strobes of eight carriers: aligned, staggered, held and skipped.

    Every carrier is enabled, each with its own frequency and block length (64, 32, 16, 8, 4, 3,
    1 and 12). All eight strobes fall in one cycle for two symbols, so each unit makes a window
    tagged with all eight carriers and eight passes (8,704 cycles for the four units), and every
    carrier is measured in every unit on each symbol. Between them, three strobes staggered by a
    cycle are seen just before antenna 0 reaches the output registers of both stages and start
    one window together. A strobe during that window, and strobes while both banks are full, wait
    as pending carriers, and a strobe repeated or held high while its carrier is pending counts
    in SKIP_COUNT, which a write then clears. A strobe held for 65,600 cycles with no valid sample
    then counts to saturation. No pulse is built, so the data passes unchanged, and
    the pass results are read from LAST_PASS, LAST_SIG and LAST_ERR during and after traffic.
    """
    run = Run("strobes", level)
    rng = random.Random(606)
    carriers = [Carrier(c, mhz, 8.0, block=block) for c, (mhz, block) in enumerate(STROBE_CARRIERS)]
    configure(run, carriers, stage_thresholds(0xFFFF, 0xFFFF))

    # Antenna 0 is in the stage 1 output register in cycles 3 mod 4 and in the stage 2 one in
    # cycles 0 mod 4, and a strobe is seen two cycles after its input register
    samples = 3400
    segment = Segment(26000)
    segment.place(0, lane_signals(rng, samples, [(c.mhz, 5.0, 1.0) for c in carriers], 6000,
                                  ramp=20))
    segment.strobe_at(600, 0xFF)
    for offset, carrier in enumerate((0, 1, 2)):
        segment.strobe_at(1003 + offset, 1 << carrier)
    segment.strobe_at(1100, 0x40)
    segment.strobe_at(1500, 0x08)
    segment.strobe_at(1620, 0x08)
    segment.strobe_at(1700, 0x20, hold=3)
    segment.strobe_at(13000, 0xFF)
    run.traffic(segment)
    for cycle in (3000, 7000, 11500, 16000, 21000):
        in_traffic_frame_at(run, cycle)
        read_between_passes(run, 0x080)
        read_between_passes(run, 0x081)
    run.wait()
    for unit in range(4):
        run.read(0x054 + unit)
    for address in range(0x080, 0x089):
        run.read(address)
    model = run.model
    require(all(unit.capture.skip_count for unit in model.units), run, "skipped strobes in every unit")

    # Clear each skip count by a write and read it back
    for unit in range(4):
        run.write(0x054 + unit, 0xFFFF)
        run.read(0x054 + unit)

    # Hold one strobe with no valid sample, so its carrier stays pending and the count saturates
    segment = Segment(66200)
    segment.strobe_at(100, 0x80, hold=65600)
    run.traffic(segment, wait=True)
    for unit in range(4):
        run.read(0x054 + unit)
    require(all(unit.capture.skip_count == 0xFFFF for unit in model.units), run,
            "every skip count saturated")

    run.end()
    passes = {}
    for entry in model.channelizer.log:
        passes.setdefault(entry[1], []).append(entry[2])
    require(all(passes[unit].count(c) >= 2 for unit in range(4) for c in range(8)), run,
            "every carrier measured in every unit on both symbols")
    require(all(passes[unit][8:11] == [0, 1, 2] for unit in range(4)), run,
            "the staggered strobes share one window")
    return run


def gated_idle(level):
    """A core reset while every gated unit is idle, then the loop's first build after it.

    Before the reset the tracker has moved weights and holds a partial window sum, the captures
    hold pending carriers with no window and skipped strobes, and the channelizer served L2 last,
    because its third window fills after the traffic has left the other units. The reset comes
    when the channelizer, tracker, builder and captures are idle, so their clock gates are closed.
    Afterwards every register reads its reset value. After reconfiguration the first windows,
    passes (L0 first), decisions and rebuilds are compared through the output, which differs if
    any gated state survived the reset.
    """
    run = Run("gated_idle", level)
    rng = random.Random(707)
    carriers = [Carrier(0, -50.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.02),
                        budget2=evm_budget_sq(0.02)),
                Carrier(1, 50.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.5),
                        budget2=evm_budget_sq(0.5))]
    thresholds = stage_thresholds(12500, 12000)
    configure(run, carriers, thresholds, windows=2, weight_step=0x0800)
    load_and_commit(run, carriers)
    bands = [(c.mhz, 8.0, 1.0) for c in carriers]

    # Fill two windows in every unit, then a third in L2 alone as the traffic drains
    samples = 640
    segment = Segment(9000)
    segment.place(0, lane_signals(rng, samples, bands, 6000, ramp=20))
    segment.strobe_at(1000, 0x03)
    segment.strobe_at(1300, 0x03)
    segment.strobe_at(2900, 0x03)
    segment.strobe_at(3500, 0x01)
    segment.strobe_at(3510, 0x01)
    run.traffic(segment, wait=True)
    model = run.model
    if model.channelizer.last_served == 3 or not all(unit.capture.pending for unit in model.units):
        raise AssertionError("gated_idle: the loop state before the reset is not the intended one")
    for unit in range(4):
        run.read(0x060 + 8 * unit)
        run.read(0x061 + 8 * unit)
        run.read(0x054 + unit)
    run.read(0x080)
    run.read(0x002)

    run.core_reset(MIN_CORE_RESET)
    for address in (0x002, 0x007, 0x008, 0x010, 0x054, 0x057, 0x060, 0x061, 0x079, 0x080, 0x081,
                    0x085):
        run.read(address)

    configure(run, carriers, thresholds, windows=2, weight_step=0x0800)
    load_and_commit(run, carriers)
    samples = 2600
    segment = Segment(4 * samples + 3000)
    segment.place(0, lane_signals(rng, samples, bands, 6000, ramp=60))
    for cycle in (1000, 1300):
        segment.strobe_at(cycle, 0x03)
    run.traffic(segment)
    run.wait()
    for unit in range(4):
        run.read(0x060 + 8 * unit)
        run.read(0x061 + 8 * unit)
    run.read(0x080)
    run.end()
    return run


def budget(level):
    """Every carrier over budget until the units freeze, then builds that are refused.

    Both carriers have a zero budget in both stages, so both are over budget in every decision
    whose windows hold any error, and such a decision freezes the unit: all four units end with
    FROZEN set and their weights unchanged, read over the ring. A commit
    with no carrier enabled is then refused for all four units (REFUSED set, no pulse valid), and
    so is one whose center tap is below GAIN_FLOOR. Traffic with peaks then passes unchanged and
    counts no drop, because a unit without a valid pulse cancels nothing.
    """
    run = Run("budget", level)
    rng = random.Random(808)
    carriers = [Carrier(5, -20.0, 20.0, block=32, init=0x6000, budget1=0, budget2=0),
                Carrier(6, 60.0, 20.0, block=32, init=0x6000, budget1=0, budget2=0)]
    thresholds = stage_thresholds(11500, 11000)
    configure(run, carriers, thresholds, windows=3)
    load_and_commit(run, carriers)
    bands = [(c.mhz, 8.0, 1.0) for c in carriers]

    samples = 3100
    segment = Segment(4 * samples + 2500)
    segment.place(0, lane_signals(rng, samples, bands, 6000, ramp=60))
    for cycle in range(800, 11000, 1800):
        segment.strobe_at(cycle, 0x60)
    run.traffic(segment, wait=True)
    require(all(run.model.tracker.frozen), run, "every unit frozen")
    run.read(0x002)
    for unit in range(4):
        run.read(0x065 + 8 * unit)
        run.read(0x066 + 8 * unit)

    # Build with no carrier enabled, then below the gain floor
    run.write(0x008, 0x00)
    run.commit()
    run.read(0x002)
    run.write(0x008, 0x60)
    run.write(0x004, 0x7FFF)
    run.commit()
    run.read(0x002)

    samples = 1500
    segment = Segment(4 * samples + TAIL)
    segment.place(0, lane_signals(rng, samples, bands, 6000, ramp=60))
    run.traffic(segment, wait=True)
    for unit in range(4):
        run.read(0x050 + unit)
    run.end()
    require(all(unit.stats["no_pulse"] for unit in run.model.units), run, "peaks with no valid pulse")
    return run


def spacing(level):
    """Two carriers at the narrowest spacing for their block length, with the error in one band.

    The block length is 16 samples, so the narrowest spacing is 368.64 / 16 = 23.04 MHz: carrier
    4 sits at -11.52 MHz and carrier 5 at +11.52 MHz, with equal signal power and equal budgets.
    Carrier 5 starts with weight 0, so the first pulses put the error in carrier 4's band alone.
    The channelizer separates the bands, so only carrier 4 is over budget and the tracker moves
    weight from carrier 4 to carrier 5 in every unit, window after window, with rebuilds.
    """
    run = Run("spacing", level)
    rng = random.Random(909)
    evm = evm_budget_sq(0.045)
    carriers = [Carrier(4, -11.52, 5.0, block=16, init=0x8000, budget1=evm, budget2=evm),
                Carrier(5, 11.52, 5.0, block=16, init=0x0000, budget1=evm, budget2=evm)]
    thresholds = stage_thresholds(11500, 11000)
    configure(run, carriers, thresholds, windows=3, weight_step=0x1000)
    load_and_commit(run, carriers)

    samples = 4200
    segment = Segment(4 * samples + 3500)
    segment.place(0, lane_signals(rng, samples, [(c.mhz, 4.0, 1.0) for c in carriers], 6000,
                                  ramp=60))
    for cycle in range(800, 4 * samples - 600, 2300):
        segment.strobe_at(cycle, 0x30)
    run.traffic(segment)
    run.wait()
    for unit in range(4):
        run.read(0x064 + 8 * unit)
        run.read(0x065 + 8 * unit)
    run.read(0x002)
    run.end()
    decisions = run.model.tracker.log
    require(all(not entry[3][5] for entry in decisions), run, "carrier 5 never over budget")
    require(any(entry[3][4] and entry[5][4] < entry[4][4] for entry in decisions), run,
            "weight moved away from carrier 4")
    return run


EDGE_THRESHOLD = 12000
EDGE_PEAKS = [(25043, 32308), (-28208, 29585), (30141, -27613), (-13554, 15298),
              (-30557, -27152), (-15306, -13545), (25960, -31576), (19785, -5128)]


def rounding_edge(i, q):
    """True when mh * th of the sample's refinement step is within 8 below a multiple of 2^18."""
    power = arith.magnitude(i, q)
    shift = arith.leading_zeros32(power) & ~1
    m = (power << shift) & arith.MASK32
    y0 = arith.RSQRT_SEED[m >> 26]
    product = (m >> 14) * ((y0 * y0) >> 12)
    return product % (1 << 18) >= (1 << 18) - 8


def stages_and_load(level):
    """Both stages cutting, generators overloaded, saturation and threshold updates.

    Lane 0 is cut in both stages (12,000 and 10,000). Its antenna 1 gets clusters of six peaks
    within 40 samples, more than the generators can take, so peaks are dropped and counted. Its
    antenna 2 gets a peak every 32 samples, which keeps a pulse in every generator's slot, yet the
    rebuilds that the tracker requests still complete. Its antenna 3 gets peaks with two maxima
    two samples apart, one pair of them equal, and PEAK_WINDOW 4 keeps only the later or larger
    one. Lane 1 runs at full scale with plateaus at the rails, where the pulse sidelobes saturate
    the output. DPD updates change thresholds during traffic, and a ring write to a threshold
    during a held DPD update of the same threshold is overridden, which a read-back shows.

    A last segment cuts isolated peaks in all four units whose error depends on the lowest bits of
    the product mh * th in the reciprocal square root, and a window of the stage 2 cancellation
    is measured and read back from LAST_ERR, which checks the mixing of a large cancellation.
    """
    run = Run("stages_and_load", level)
    rng = random.Random(1010)
    carriers = [Carrier(2, -40.0, 15.0, block=32, init=0x6000, budget1=evm_budget_sq(0.02),
                        budget2=evm_budget_sq(0.02)),
                Carrier(3, 40.0, 15.0, block=32, init=0x6000)]
    thresholds = stage_thresholds([12000, 20000], [10000, 19000])
    configure(run, carriers, thresholds, peak_window=4, windows=1, weight_step=0x0800)
    load_and_commit(run, carriers)
    bands = [(c.mhz, 8.0, 1.0) for c in carriers]

    samples = 3600
    lanes = [[antenna_signal(rng, samples, bands, 4000, ramp=40) for _ in range(4)],
             [antenna_signal(rng, samples, bands, 9000, ramp=40) for _ in range(4)]]
    lane = lanes[0]

    # Add isolated peaks on antenna 0
    for n in range(150, samples - 200, 97):
        lane[0][n] = with_magnitude(lane[0][n], 14000 + 150 * (n % 13))

    # Add clusters of six peaks on antenna 1, more than the generators hold
    for first in (300, 1300, 2300):
        for j in range(6):
            lane[1][first + 8 * j] = with_magnitude(lane[1][first + 8 * j], 16000 + 300 * j)

    # Add a peak every 32 samples on antenna 2, which keeps every generator busy
    for n in range(100, samples - 200, 32):
        lane[2][n] = with_magnitude(lane[2][n], 17000)

    # Add pairs of maxima two samples apart on antenna 3: later larger, earlier larger, equal
    for n, (first, second) in ((500, (16500, 17000)), (1100, (17000, 16500)),
                               (1700, (16800, 16800))):
        lane[3][n - 1] = with_magnitude(lane[3][n - 1], 13000)
        lane[3][n] = with_magnitude(lane[3][n], first)
        lane[3][n + 1] = with_magnitude(lane[3][n + 1], 14500)
        lane[3][n + 2] = with_magnitude(lane[3][n + 2], second)
        lane[3][n + 3] = with_magnitude(lane[3][n + 3], 13000)

    # Put lane 1 on the rails around a peak
    for antenna in range(4):
        for first in (400 + 90 * antenna, 2000 + 90 * antenna):
            for n in range(first, first + 40):
                lanes[1][antenna][n] = (32767, 0) if antenna < 2 else (-32768, -2000)
            lanes[1][antenna][first + 20] = (32767, 26000) if antenna < 2 else (-32768, -26000)

    segment = Segment(4 * samples + 4000)
    segment.place(0, lanes)
    for cycle in (1000, 4200, 7400):
        segment.strobe_at(cycle, 0x0C)
    segment.threshold_update(3000, threshold_index(1, 1, 1), 15000)
    segment.threshold_update(6000, threshold_index(2, 0, 0), 9000)
    segment.threshold_update(6001, threshold_index(1, 0, 1), 11000)
    collide = threshold_index(1, 1, 3)
    segment.threshold_update(8000, collide, 18000, hold=700)
    start = run.traffic(segment)
    in_traffic_frame_at(run, 8250)
    run.write(0x010 + collide, 0x1234)
    run.read(0x010 + collide)
    run.wait()
    for unit in range(4):
        run.read(0x050 + unit)
        run.read(0x062 + 8 * unit)
        run.read(0x063 + 8 * unit)
    for index in (threshold_index(1, 1, 1), threshold_index(2, 0, 0), threshold_index(1, 0, 1),
                  collide):
        run.read(0x010 + index)
    run.read(0x002)
    for address in range(0x080, 0x089):
        run.read(address)

    # Cut peaks whose mh * th lies just below a multiple of 2^18, where u and so the error
    # are right only if the refinement keeps every bit of that product. Antennas 0 and 1 are
    # cut in stage 1 and antennas 2 and 3 in stage 2. One window of carrier 2 captures the
    # cancellation of stage 2, and WINDOWS at 16 keeps the tracker from deciding on it.
    run.write(0x007, 16)
    run.burst(0x010, stage_thresholds([[EDGE_THRESHOLD] * 2 + [0xFFFF] * 2] * 2,
                                      [[0xFFFF] * 2 + [EDGE_THRESHOLD] * 2] * 2))
    edge_samples = 600
    lanes = [[[(0, 0)] * edge_samples for _ in range(4)] for _ in range(2)]
    for lane in range(2):
        for antenna in range(4):
            for j in range(2):
                peak = EDGE_PEAKS[(2 * (antenna + 2 * lane) + j) % len(EDGE_PEAKS)]
                require(rounding_edge(*peak), run, f"peak {peak} at the rounding edge of u")
                lanes[lane][antenna][100 + 200 * j + 20 * antenna] = peak
    segment = Segment(4 * edge_samples + 3000)
    segment.place(0, lanes)
    segment.strobe_at(900, 0x04)
    run.traffic(segment, wait=True)
    for address in range(0x080, 0x089):
        run.read(address)
    run.end()
    model = run.model
    require(max(model.channelizer.last_error) > 10000, run, "the last pass measures the cut peaks")
    require(model.units[0].drop_count and model.units[0].stats["peaks"], run, "drops in lane 0")
    require(model.units[1].stats["saturated"], run, "saturated outputs in lane 1")
    busy = [entry for entry in builds_during(run, start, start + 4 * samples)
            if entry[2] == 0 and max(entry[4]) > 0]
    require(busy, run, "a rebuild of L0 while its generators are busy")
    return run


def changed(run, number, lane, antenna, n):
    """True when sample n of an antenna leaves the block changed."""
    segment, expect = run.segments[number]
    cycle = 4 * n + antenna
    sample = arith.unpack_sample((segment.data[cycle] >> (32 * lane)) & arith.MASK32)
    output = arith.unpack_sample((expect[cycle + LATENCY][1] >> (32 * lane)) & arith.MASK32)
    return sample != output


def zero_threshold(level):
    """DPD threshold updates of zero, which write nothing, alone and against other writes.

    A single zero update and a held one leave a threshold of stage 1 and one of stage 2 as they
    were, so the peaks of their antennas are cut at the same level before and after, and the
    samples between the peaks pass unchanged. A zero update held around a ring write of the same
    threshold lets the ring write through, and so does one held on another threshold around a
    ring write of a third: in both the written antenna's peaks of 14,000 pass before the write
    lowers its threshold from 16,000 to 12,000 and are cut after it. A zero update followed in
    the next cycle by 10,000 keeps 12,000 for the sample in the stage in that cycle, a local
    maximum of 11,000 that is not cut, and later peaks of 11,000 are. A ring write of zero is
    still taken.
    """
    run = Run("zero_threshold", level)
    rng = random.Random(1111)
    carrier = Carrier(0, 30.0, 20.0, block=32, init=0x8000)
    thresholds = stage_thresholds([12000, [12000, 16000, 14000, 16000]],
                                  [20000, [20000, 20000, 10000, 20000]])
    configure(run, [carrier], thresholds)
    load_and_commit(run, [carrier])

    samples = 2000
    lanes = lane_signals(rng, samples, [(carrier.mhz, 8.0, 1.0)], 2500, ramp=40)

    # Add peaks 150 samples apart on the antennas whose thresholds change or must not
    plan = [(0, 0, 100, 15000), (0, 2, 110, 15000), (1, 1, 130, 14000), (1, 2, 120, 13000),
            (1, 3, 160, 14000)]
    for lane, antenna, first, magnitude in plan:
        for n in range(first, samples - 100, 150):
            lanes[lane][antenna][n] = with_magnitude(lanes[lane][antenna][n], magnitude)
    low_peaks = (1550, 1700, 1850)
    for n in list(range(150, 1400, 150)) + list(low_peaks):
        magnitude = 11000 if n in low_peaks else 13000
        lanes[0][3][n] = with_magnitude(lanes[0][3][n], magnitude)

    segment = Segment(4 * samples + TAIL)
    segment.place(0, lanes)

    # Zero updates alone: one cycle on L0 antenna 0, sixteen cycles on L3 antenna 2
    segment.threshold_update(2001, threshold_index(1, 0, 0), 0)
    segment.threshold_update(2600, threshold_index(2, 1, 2), 0, hold=16)

    # Zero updates held around ring writes of the same threshold and of another one
    same = threshold_index(1, 1, 1)
    other = threshold_index(1, 1, 3)
    segment.threshold_update(4000, same, 0, hold=700)
    segment.threshold_update(5600, threshold_index(1, 0, 2), 0, hold=700)

    # Zero then 10,000 on L0 antenna 3, in force from the cycle in which sample 1,700 of
    # antenna 3 is in the stage 1 input register
    follow = 4 * 1700 + 3 + 1
    segment.threshold_update(follow, threshold_index(1, 0, 3), 0)
    segment.threshold_update(follow + 1, threshold_index(1, 0, 3), 10000)

    run.traffic(segment)
    in_traffic_frame_at(run, 4250)
    run.write(0x010 + same, 12000)
    run.read(0x010 + same)
    in_traffic_frame_at(run, 5800)
    run.write(0x010 + other, 12000)
    run.read(0x010 + other)
    run.wait()
    for index in range(16):
        run.read(0x010 + index)
    for unit in range(4):
        run.read(0x050 + unit)

    # Write a threshold of zero over the ring
    run.write(0x01F, 0)
    run.read(0x01F)
    run.end()

    # Check that each threshold in force shows at the output
    require(all(changed(run, 0, 0, 0, n) for n in range(100, samples - 100, 150)), run,
            "L0 antenna 0 cut before and after its zero update")
    require(not any(changed(run, 0, 0, 0, n) for n in range(625, samples - 100, 150)), run,
            "L0 antenna 0 unchanged between its peaks")
    require(all(changed(run, 0, 1, 2, n) for n in range(120, samples - 100, 150)), run,
            "lane 1 antenna 2 cut in stage 2 before and after its zero update")
    for antenna, write_at in ((1, 4250), (3, 5800)):
        peaks = range(plan[antenna + 1][2], samples - 100, 150)
        require(not any(changed(run, 0, 1, antenna, n) for n in peaks if 4 * n < write_at), run,
                f"lane 1 antenna {antenna} uncut before the ring write")
        require(all(changed(run, 0, 1, antenna, n) for n in peaks if 4 * n > write_at + 400), run,
                f"lane 1 antenna {antenna} cut after the ring write")
    require(all(changed(run, 0, 0, 2, n) for n in range(110, samples - 100, 150)), run,
            "L0 antenna 2 cut before and after its held zero update")
    require(all(changed(run, 0, 0, 3, n) for n in range(150, 1400, 150)), run,
            "L0 antenna 3 cut at 13,000")
    require([changed(run, 0, 0, 3, n) for n in low_peaks] == [False, False, True], run,
            "L0 antenna 3 cut at 11,000 only after the update that follows the zero one")
    return run


def peaks_of(run, unit, antenna, start):
    """Samples of an antenna that a unit took as peaks, by their number in the segment."""
    stage = run.model.units[unit]
    offset = start + INPUT_TO_STAGE + (STAGE_LATENCY if stage.stage == 2 else 0)
    return [(p - offset) // 4 for p, a, _ in stage.peak_log if a == antenna]


def overlap(level):
    """Four pulses running at once on one antenna, in a stage 1 unit and a stage 2 unit.

    Lane 0 is cut in stage 1 alone and lane 1 in stage 2 alone. Their antennas 1 and 2 get
    clusters of four peaks 20 samples apart, so each cluster spans 60 samples, well inside the
    128 samples of a pulse, and all four generators of the unit run a pulse of that antenna
    together. A generator short of four drops the last peak of every cluster and shows in the
    output and in DROP_COUNT. Antenna 3 of lane 0 gets clusters of five, whose last peak is
    dropped and counted. Strobes with a tight budget on carrier 0 make the tracker request
    rebuilds, which wait for each generator's reads while the clusters keep arriving, and L0
    freezes at its second decision.

    PEAK_WINDOW is 3. Antenna 0 of both lanes gets pairs of maxima three samples apart, the
    later larger, the earlier larger, and two equal samples, so that only the larger one, or the
    later of the equal ones, is cut. Antenna 2 of lane 0 gets isolated peaks, and at every other one a
    DPD update lowers its threshold from 12,000 to 10,000 for the next sample alone, so that
    the peak must be cut with the threshold of its own cycle.
    """
    run = Run("overlap", level)
    rng = random.Random(1212)
    carriers = [Carrier(0, -40.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.05),
                        budget2=evm_budget_sq(0.05)),
                Carrier(1, 40.0, 20.0, block=32, init=0x6000, budget1=evm_budget_sq(0.9),
                        budget2=evm_budget_sq(0.9))]
    thresholds = stage_thresholds([12000, 0xFFFF], [0xFFFF, 12000])
    configure(run, carriers, thresholds, peak_window=3, windows=1, weight_step=0x0800)
    load_and_commit(run, carriers)

    samples = 2400
    lanes = lane_signals(rng, samples, [(c.mhz, 8.0, 1.0) for c in carriers], 2500, ramp=40)

    # Add clusters of four peaks on L0 antenna 1 and L1 antenna 2, and of five on L0 antenna 3
    for lane, antenna, count, offset in ((0, 1, 4, 0), (1, 2, 4, 70), (0, 3, 5, 140)):
        for first in range(150 + offset, samples - 300, 300):
            for j in range(count):
                n = first + 20 * j
                lanes[lane][antenna][n] = with_magnitude(lanes[lane][antenna][n], 15000 + 700 * j)

    # Add pairs of maxima three samples apart on antenna 0: later larger, earlier larger, equal
    pairs = [(16500, 17000), (17000, 16500), (16800, 16800)]
    for lane in range(2):
        for k in range(6):
            n = 250 + 300 * k
            first, second = pairs[k % 3]
            for m, magnitude in ((n - 1, 13000), (n, first), (n + 1, 14500), (n + 2, 14000),
                                 (n + 3, second), (n + 4, 13000)):
                lanes[lane][0][m] = with_magnitude(lanes[lane][0][m], magnitude)
            if first == second:
                lanes[lane][0][n + 3] = lanes[lane][0][n]

    # Add isolated peaks on L0 antenna 2
    isolated = list(range(100, samples - 300, 300))
    for n in isolated:
        lanes[0][2][n] = with_magnitude(lanes[0][2][n], 15000)

    segment = Segment(4 * samples + TAIL)
    segment.place(0, lanes)
    for cycle in (1500, 4500):
        segment.strobe_at(cycle, 0x03)

    # Lower the threshold of L0 antenna 2 for the sample after every other peak
    lowered = isolated[1::2]
    index = threshold_index(1, 0, 2)
    for n in lowered:
        segment.threshold_update(4 * (n + 1) + 2 + 1, index, 10000)
        segment.threshold_update(4 * (n + 2) + 2 + 1, index, 12000)

    start = run.traffic(segment)
    run.wait()
    for unit in range(4):
        run.read(0x050 + unit)
        run.read(0x060 + 8 * unit)
        run.read(0x061 + 8 * unit)
    run.read(0x000)
    run.read(0x002)
    run.read(0x013)
    run.end()

    model = run.model
    for unit in (0, 3):
        require(model.units[unit].stats["most_busy"] >= 4, run,
                f"four generators of unit {unit} busy on one antenna")
    require(model.units[0].drop_count and not model.units[3].drop_count, run,
            "drops in L0 from the clusters of five alone")
    for unit in (0, 3):
        peaks = peaks_of(run, unit, 0, start)
        for k in range(6):
            n = 250 + 300 * k
            first, second = pairs[k % 3]
            wanted = [n] if first > second else [n + 3]
            require([m for m in peaks if n - 1 <= m <= n + 4] == wanted, run,
                    f"unit {unit} cuts only the larger or later maximum at sample {n}")
    peaks = peaks_of(run, 0, 2, start)
    require(all(n in peaks for n in isolated), run, "every isolated peak of L0 antenna 2 cut")
    thresholds_used = {(p, t) for p, a, t in model.units[0].peak_log if a == 2}
    require({t for _, t in thresholds_used} == {12000}, run,
            "isolated peaks cut at 12,000 with 10,000 in force for the next sample")
    return run


RUNS = [workload, reset_core, reset_ring, reset_both, ring_burst, strobes, gated_idle, budget,
        spacing, stages_and_load, zero_threshold, overlap]
