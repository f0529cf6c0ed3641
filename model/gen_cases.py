# Testbench case generator
import dataclasses
import pathlib
import sys

import numpy

import brx_model
import channel

CASES_PATH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_BEATS = 32000

# Bits of an INVALIDATE operation's data that the node ignores and the
# testbench reads as a request for the frame's place: bit 15 inside the
# snapshot transfer of the burst before, bit 14 in the group's own collect
# after beat 60, bit 13 while the burst before holds the registers for its
# snapshot
SNAPSHOT_REQUEST = 0x8000
COLLECT_REQUEST = 0x4000
HOLD_REQUEST = 0x2000

# Bit 15 of a reset event's data asks the testbench for a reset sequence of
# its own: core resets that act while a beat and a symbol are offered, or a
# ring reset held across the FFT entries of its burst and the next
LONG_FORM = 0x8000

# Bit 14 of a ring reset event's data asks the testbench to hold the reset
# from the burst's collect and release it a number of ring_clk periods (bits
# 3:0) before the FFT entry of the next burst
LATE_GRANT = 0x4000
LATE_GRANT_PERIODS = 0x000F


@dataclasses.dataclass
class Case:
    name: str
    beats: list = dataclasses.field(default_factory=list)
    truth_by_burst: list = dataclasses.field(default_factory=list)
    operations: list = dataclasses.field(default_factory=list)
    engine: brx_model.Engine = None

    def add(self, beats, truth=()):
        self.beats.extend(beats)
        if beats and beats[0].start:
            self.truth_by_burst.append(list(truth))

    def run(self):
        # Keep ring operations in burst order, the order in which the testbench issues them
        self.operations.sort(key=lambda operation: operation.burst)
        self.engine = brx_model.run(self.beats, self.operations, keep_taps=True)
        return self.engine

    def truth(self):
        rows = []
        for trace, truth in zip(self.engine.bursts, self.truth_by_burst):
            rows.extend(truth[:trace.symbol_count])
        return rows


class Onu:
    def __init__(self, rng, context, offset, snr_db=18.0, max_angle=0.6, isi_level=0.15):
        self.rng = rng
        self.context = context
        self.parameters = channel.random_parameters(rng, offset, snr_db, max_angle, isi_level)

    def burst(self, payload, offset=None, level=None):
        parameters = dataclasses.replace(self.parameters, phase=self.rng.uniform(0, 1))
        if offset is not None:
            parameters.offset = offset
        if level is not None:
            parameters.level = level
        return channel.make_burst(payload, parameters, self.rng, self.context)


def cut(beats, length, end=True):
    # Shorten a burst and move its end flag
    result = [dataclasses.replace(beat, end=False) for beat in beats[:length]]
    if end:
        result[-1].end = True
    return result


def idle_beats(rng, count, context=0):
    samples = [tuple(int(v) for v in rng.integers(-32, 32, size=8)) for _ in range(count)]
    return [brx_model.Beat(False, index % 3 == 1, context, sample) for index, sample in enumerate(samples)]


def write(operations, burst, address, data):
    operations.append(brx_model.RingOperation(burst, address, data))


# Cases

def workload():
    rng = numpy.random.default_rng(101)
    case = Case("workload")
    onus = {5: Onu(rng, 5, 1 / 8), 12: Onu(rng, 12, -1 / 8), 40: Onu(rng, 40, 0.0), 33: Onu(rng, 33, 1 / 16)}
    plan = [(5, 1 / 8, 260), (12, -1 / 8, 240), (5, 1 / 8 - 0.004, 250), (40, 0.0, 220),
            (12, -1 / 8, 260), (33, 1 / 16, 230)]
    for context, offset, payload in plan:
        burst = onus[context].burst(payload, offset)
        case.add(burst.beats, burst.truth)
    return case


def malformed():
    rng = numpy.random.default_rng(202)
    case = Case("malformed")
    onu = Onu(rng, 9, -1 / 16)
    other = Onu(rng, 20, 1 / 8)
    boundary = Onu(rng, 21, 0.03)

    # End in collect, on beat 60 and on beat 127
    case.add(cut(onu.burst(0).beats, 61))
    case.add(idle_beats(rng, 3))
    case.add(cut(onu.burst(0).beats, 128))

    # End in the preamble, on beat 1000 and on beat 2047
    case.add(cut(onu.burst(0).beats, 1001))
    case.add(cut(onu.burst(0).beats, 2048))

    # Start without end in collect, preamble and payload
    case.add(cut(onu.burst(0).beats, 50, end=False))
    case.add(cut(onu.burst(0).beats, 1500, end=False))
    case.add(cut(onu.burst(0).beats, 128, end=False))
    burst = other.burst(140)
    case.add(cut(burst.beats, 2048 + 100, end=False), burst.truth)

    # One-cycle burst
    case.add(cut(onu.burst(0).beats, 1))

    # Shortest payload, one symbol
    burst = boundary.burst(1)
    case.add(burst.beats, burst.truth)

    # Good bursts reading the saved and the unsaved contexts
    for source in (other, onu, boundary):
        burst = source.burst(40)
        case.add(burst.beats, burst.truth)

    # A burst whose tone estimate needs the last bit of every stored FFT point
    burst = fragile_tone_burst(22)
    case.add(burst.beats, burst.truth)

    # A burst whose tone estimate needs one bit of a Booth row of d_re * w_im
    burst = booth_row_burst(23)
    case.add(burst.beats, burst.truth)
    return case


def tone_with_cleared_bit(points, window):
    # Estimate the tone as the engine would if the real LSB of the even points
    # that the odd stages store in u_fft_ram0 were lost. The peak search sees
    # the stage 7 results before they are stored, the neighbours after.
    array = list(points)
    stored = array
    for stage in range(8):
        result = [None] * 256
        for k in range(128):
            a_re, a_im = array[k]
            b_re, b_im = array[k + 128]
            result[2 * k] = (brx_model.wrap((a_re + b_re) >> 1, 16), brx_model.wrap((a_im + b_im) >> 1, 16))
            exponent = (k >> stage) << stage
            d_re = a_re - b_re
            d_im = a_im - b_im
            w_re = brx_model.TWIDDLE_RE[exponent]
            w_im = brx_model.TWIDDLE_IM[exponent]
            result[2 * k + 1] = (brx_model.wrap((d_re * w_re - d_im * w_im) >> 12, 16),
                                 brx_model.wrap((d_re * w_im + d_im * w_re) >> 12, 16))
        stored = list(result)
        if stage % 2 == 1:
            for k in range(128):
                stored[2 * k] = (stored[2 * k][0] & ~1, stored[2 * k][1])
        array = stored
    searched = brx_model.estimate_tone(result, window)
    peak = searched.peak_bin
    right = brx_model.magnitude(stored[brx_model.bitrev8((peak + 1) % 256)])
    left = brx_model.magnitude(stored[brx_model.bitrev8((peak - 1) % 256)])
    direction, neighbour = (1, right) if right >= left else (-1, left)
    total = searched.peak_magnitude + neighbour
    delta = (64 * neighbour) // total if total else 0
    return brx_model.wrap(256 * brx_model.signed_bin(peak) + 4 * direction * delta, 16)


def fragile_tone_burst(context):
    # Draw channels until one gives a tone estimate that the lost bit changes
    rng = numpy.random.default_rng(11)
    window = brx_model.REGISTER_DEFAULTS[brx_model.ADDRESS_SEARCH_WINDOW]
    for _ in range(5000):
        parameters = channel.random_parameters(rng, rng.uniform(-0.125, 0.125), snr_db=rng.uniform(10, 30))
        burst = channel.make_burst(8, parameters, rng, context)
        points = brx_model.fft_input(burst.beats[:128])
        exact = brx_model.estimate_tone(brx_model.tone_fft(points), window).frequency
        if tone_with_cleared_bit(points, window) != exact:
            return burst
    raise RuntimeError("no burst depends on the last bit of the stored FFT points")


def booth_low_product(operand, twiddle, drop_row_bit=False):
    # Form the partial product of Booth digits 0 to 2 as booth_product does.
    # With drop_row_bit, bit 2 of digit 2's times-two row reads 0.
    mask = (1 << 23) - 1
    value = (twiddle & 0xFFF) << 1
    total = 0
    for k in range(3):
        bits = (value >> (2 * k)) & 7
        one = ((bits >> 1) ^ bits) & 1
        two = bits in (3, 4)
        negative = bits >> 2
        two_mask = mask if two else 0
        if drop_row_bit and k == 2:
            two_mask &= ~(1 << 2)
        row = ((mask if one else 0) & operand) | (two_mask & (operand << 1))
        if negative:
            row ^= mask
        total += (row << (2 * k)) + (negative << (2 * k))
    return brx_model.wrap(total, 23)


def tone_fft_with_dropped_row_bit(points):
    # Run the model's FFT with d_re * w_im taken through the faulty low rows
    array = list(points)
    for stage in range(8):
        result = [None] * 256
        for k in range(128):
            a_re, a_im = array[k]
            b_re, b_im = array[k + 128]
            result[2 * k] = (brx_model.wrap((a_re + b_re) >> 1, 16), brx_model.wrap((a_im + b_im) >> 1, 16))
            exponent = (k >> stage) << stage
            w_re = brx_model.TWIDDLE_RE[exponent]
            w_im = brx_model.TWIDDLE_IM[exponent]
            d_re = a_re - b_re
            d_im = a_im - b_im
            product_ri = (d_re * w_im - booth_low_product(d_re, w_im)
                          + booth_low_product(d_re, w_im, drop_row_bit=True))
            result[2 * k + 1] = (brx_model.wrap((d_re * w_re - d_im * w_im) >> 12, 16),
                                 brx_model.wrap((product_ri + d_im * w_re) >> 12, 16))
        array = result
    return array


def booth_row_draw(index, context):
    rng = numpy.random.default_rng([613, index])
    offset = rng.uniform(-0.125, 0.125)
    level = rng.uniform(5, 12)
    parameters = channel.random_parameters(rng, offset, snr_db=rng.uniform(10, 30))
    parameters.level = level
    return channel.make_burst(40, parameters, rng, context)


# About one draw in 15,000 qualifies, so the search starts at a draw known to
# qualify and keeps the generator fast
BOOTH_ROW_FIRST_DRAW = 44148


def booth_row_burst(context):
    # Draw channels until the dropped row bit moves the tone estimate
    window = brx_model.REGISTER_DEFAULTS[brx_model.ADDRESS_SEARCH_WINDOW]
    for index in range(BOOTH_ROW_FIRST_DRAW, BOOTH_ROW_FIRST_DRAW + 100):
        burst = booth_row_draw(index, context)
        points = brx_model.fft_input(burst.beats[:128])
        exact = brx_model.estimate_tone(brx_model.tone_fft(points), window).frequency
        faulty = brx_model.estimate_tone(tone_fft_with_dropped_row_bit(points), window).frequency
        if faulty != exact:
            print(f"  booth row draw {index}: F0 {exact}, {faulty} with the dropped row bit")
            return burst
    raise RuntimeError("no burst depends on bit 2 of digit 2's row in d_re * w_im")


def backtoback():
    rng = numpy.random.default_rng(303)
    case = Case("backtoback")

    # Bursts 0 to 2 on context 6: an invalidate of context 6 taken in the
    # collect of burst 1 keeps its save from marking the context valid again,
    # so that burst 2 loads the initial taps
    returning = Onu(numpy.random.default_rng(304), 6, -3 / 32)
    write(case.operations, 1, brx_model.ADDRESS_INVALIDATE, COLLECT_REQUEST | 6)
    for payload in (20, 20, 40):
        burst = returning.burst(payload)
        case.add(burst.beats, burst.truth)

    onu = Onu(rng, 7, -1 / 8)
    neighbour = Onu(rng, 8, 1 / 16)
    for payload in (150, 90, 120, 110):
        burst = onu.burst(payload)
        case.add(burst.beats, burst.truth)
    burst = neighbour.burst(100)
    case.add(burst.beats, burst.truth)
    return case


def tap_address(fir, tap, part, taps=brx_model.TAPS):
    # part 0 is the real part (TAP_I), part 1 the imaginary part (TAP_Q)
    return brx_model.ADDRESS_TAP_BASE + 2 * (fir * taps + tap) + part


# Lone tap writes of the ring case: (burst, FIR, tap, part, value). Each writes
# one part of one tap in a group that leaves the other part of that tap alone,
# and each goes to a burst that loads the initial taps (its context was
# invalidated in the same group or before), so that the written part and a
# write that also lands in the other part show at the ports. Every part of
# every tap has one. The value differs from the part's earlier value and from
# what the other part holds, so that a leak changes the other part.
RING_LONE_WRITES = (
    (1, brx_model.HXX, 0, 0, 48),
    (1, brx_model.HXY, 0, 1, -40),
    (1, brx_model.HYX, 1, 0, 56),
    (2, brx_model.HXX, 1, 1, -48),
    (2, brx_model.HYX, 0, 0, -72),
    (3, brx_model.HXY, 1, 0, 80),
    (3, brx_model.HYY, 0, 1, 64),
    (4, brx_model.HXX, 0, 1, -56),
    (4, brx_model.HXY, 1, 1, 40),
    (5, brx_model.HXY, 0, 0, 64),
    (5, brx_model.HYY, 1, 0, 960),
    (7, brx_model.HXX, 1, 0, 960),
    (7, brx_model.HYX, 0, 1, 48),
    (7, brx_model.HYY, 1, 1, -40),
    (10, brx_model.HYX, 1, 1, -64),
    (10, brx_model.HYY, 0, 0, 72),
)


def ring(taps=brx_model.TAPS):
    rng = numpy.random.default_rng(404)
    case = Case("ring")
    onu = Onu(rng, 10, 1 / 8)
    operations = case.operations

    # Write every register before the first burst
    write(operations, 0, brx_model.ADDRESS_PLL_PREAMBLE, 0xA812)
    write(operations, 0, brx_model.ADDRESS_PLL_PAYLOAD, 0x5501)
    write(operations, 0, brx_model.ADDRESS_STEP_PREAMBLE, 0x00F5)
    write(operations, 0, brx_model.ADDRESS_STEP_PAYLOAD, 0x300A)
    write(operations, 0, brx_model.ADDRESS_SEARCH_WINDOW, 0x0714)
    initial = brx_model.default_taps(taps)
    initial[brx_model.HXX * taps + 1] = [1000, -24]
    initial[brx_model.HYY * taps + 1] = [992, 16]
    initial[brx_model.HXY * taps] = [-5, 3]
    initial[brx_model.HXY * taps + 1] = [96, -64]
    initial[brx_model.HYX * taps + 2 % taps] = [7, -9]
    for index in range(4 * taps):
        real, imag = initial[index]
        write(operations, 0, brx_model.ADDRESS_TAP_BASE + 2 * index, (real & 0xFFF) | (0xF000 if index % 3 == 0 else 0))
        write(operations, 0, brx_model.ADDRESS_TAP_BASE + 2 * index + 1, imag & 0xFFFF)
    write(operations, 0, 0x07, 0x1234)
    write(operations, 0, brx_model.ADDRESS_TAP_BASE + 8 * taps, 0x0123)

    # Invalidate the in-flight context after each of the first four
    # snapshots. Burst 5 then saves, and burst 6 reads its save.
    # The first is taken while burst 0's snapshot holds the registers, so it
    # waits in the write queue, and burst 1 shows its loss by loading the save
    # of burst 0.
    write(operations, 1, brx_model.ADDRESS_INVALIDATE, HOLD_REQUEST | 10)
    for burst_index in range(2, 5):
        write(operations, burst_index, brx_model.ADDRESS_INVALIDATE, 10)

    # Change the configuration in the middle of burst 2
    write(operations, 3, brx_model.ADDRESS_STEP_PREAMBLE, 0x0007)
    write(operations, 3, brx_model.ADDRESS_PLL_PREAMBLE, 0x0001)
    write(operations, 3, brx_model.ADDRESS_TAP_BASE + 2 * (brx_model.HXX * taps + 1), 1024)
    write(operations, 3, brx_model.ADDRESS_TAP_BASE + 2 * (brx_model.HXX * taps + 1) + 1, 0)

    # Write each part of each tap alone in one group, so that a write that
    # also lands in the other part of the tap shows in the read-back and the
    # filtering. Tap 1 of hxy's real part goes with the change for burst 3.
    for burst_index, fir, tap, part, value in RING_LONE_WRITES:
        write(operations, burst_index, tap_address(fir, tap, part, taps), value & 0xFFFF)

    # Invalidate everything before burst 7
    write(operations, 7, brx_model.ADDRESS_INVALIDATE, 0x0100)

    # Invalidate context 11 inside burst 9's snapshot transfer, which leaves
    # burst 10 on the initial taps either way
    write(operations, 10, brx_model.ADDRESS_INVALIDATE, SNAPSHOT_REQUEST | 11)

    for payload in (48, 40, 56, 44, 52, 36, 40, 48):
        burst = onu.burst(payload)
        case.add(burst.beats, burst.truth)
    other = Onu(rng, 11, -1 / 16)
    for source, payload in ((other, 40), (onu, 36), (other, 44)):
        burst = source.burst(payload)
        case.add(burst.beats, burst.truth)
    return case


def saturate(taps=brx_model.TAPS):
    rng = numpy.random.default_rng(505)
    case = Case("saturate")
    onu = Onu(rng, 17, 1 / 16)
    write(case.operations, 0, brx_model.ADDRESS_STEP_PREAMBLE, 1)
    write(case.operations, 0, brx_model.ADDRESS_STEP_PAYLOAD, 1)
    for payload in (64, 64):
        burst = onu.burst(payload, level=30.0)
        case.add(burst.beats, burst.truth)

    # Drive the loop filter correction and integrator to their limits
    write(case.operations, 2, brx_model.ADDRESS_PLL_PREAMBLE, 0x0077)
    write(case.operations, 2, brx_model.ADDRESS_PLL_PAYLOAD, 0x0077)
    burst = onu.burst(32, level=30.0)
    case.add(burst.beats, burst.truth)
    return case


# Late grants of the resets case, by ring_clk periods from the release to the
# FFT entry, with the configuration that the burst before each takes. The
# short bursts end in the preamble.
LATE_GRANT_OFFSETS = (5, 6, 7, 8)
LATE_GRANT_SETTINGS = (
    (brx_model.ADDRESS_PLL_PREAMBLE, 0x0022),
    (brx_model.ADDRESS_PLL_PAYLOAD, 0x0012),
    (brx_model.ADDRESS_STEP_PREAMBLE, 0x0004),
    (brx_model.ADDRESS_STEP_PAYLOAD, 0x0007),
    (brx_model.ADDRESS_SEARCH_WINDOW, 0x0030),
    (brx_model.ADDRESS_TAP_BASE + 2 * (brx_model.HXX * brx_model.TAPS + 1), 880),
    (brx_model.ADDRESS_TAP_BASE + 2 * (brx_model.HXY * brx_model.TAPS) + 1, 0xFFC0),
    (brx_model.ADDRESS_TAP_BASE + 2 * (brx_model.HYY * brx_model.TAPS + 1), 1160),
)
SHORT_BURST_BEATS = 136


def resets():
    rng = numpy.random.default_rng(606)
    case = Case("resets")
    onu = Onu(rng, 3, -1 / 16)

    # Suggested moments are in core_clk cycles after the start beat of the burst
    write(case.operations, 1, brx_model.EVENT_CORE_RESET, 3200)
    write(case.operations, 3, brx_model.EVENT_RING_RESET, 40)
    write(case.operations, 4, brx_model.EVENT_BOTH_RESETS, 2500)
    for payload in (64, 72, 60, 56, 64, 48):
        burst = onu.burst(payload)
        case.add(burst.beats, burst.truth)

    # Core resets in idle, collect and payload of burst 6, whose context is
    # never saved, so that its restarts load the initial taps as the model does
    write(case.operations, 6, brx_model.EVENT_CORE_RESET, LONG_FORM)
    fresh = Onu(numpy.random.default_rng(607), 4, 1 / 16)
    burst = fresh.burst(48)
    case.add(burst.beats, burst.truth)

    # A long ring reset over bursts 7 and 8, sent back to back with the
    # registers at their reset values, and burst 9 after it
    write(case.operations, 7, brx_model.EVENT_RING_RESET, LONG_FORM)
    for payload in (4, 4, 40):
        burst = onu.burst(payload)
        case.add(burst.beats, burst.truth)

    # Late grants: a short burst takes a configuration other than the reset
    # values, the next short burst enters the FFT under a ring reset, and the
    # burst after it, on a context of its own, enters the FFT while the grant
    # that the reset delayed closes
    taker = Onu(numpy.random.default_rng(608), 5, 1 / 16)
    for pair, periods in enumerate(LATE_GRANT_OFFSETS):
        first = len(case.truth_by_burst)
        for address, data in LATE_GRANT_SETTINGS:
            write(case.operations, first, address, data)
        case.add(cut(taker.burst(0).beats, SHORT_BURST_BEATS))
        write(case.operations, first + 1, brx_model.EVENT_RING_RESET, LATE_GRANT | periods)
        case.add(cut(taker.burst(0).beats, SHORT_BURST_BEATS))
        fresh = Onu(numpy.random.default_rng(609 + pair), 30 + pair, -1 / 16)
        burst = fresh.burst(16)
        case.add(burst.beats, burst.truth)
    return case


# Sensitivity of each case

def without_operations(case, keep):
    variant = Case(case.name, case.beats, case.truth_by_burst, [op for op in case.operations if keep(op)])
    variant.run()
    return [symbol.pack() for symbol in variant.engine.symbols]


def is_tap_address(address, taps=brx_model.TAPS):
    return brx_model.ADDRESS_TAP_BASE <= address < brx_model.ADDRESS_TAP_BASE + 8 * taps


def other_part(address):
    # The imaginary part's address for a real part's, and the reverse
    offset = address - brx_model.ADDRESS_TAP_BASE
    return address + 1 if offset % 2 == 0 else address - 1


def part_name(address, taps=brx_model.TAPS):
    offset = address - brx_model.ADDRESS_TAP_BASE
    fir, tap = divmod(offset // 2, taps)
    return f"{('real', 'imaginary')[offset % 2]} part of tap {tap} of {('hxx', 'hxy', 'hyx', 'hyy')[fir]} ({address:#04x})"


def lone_tap_writes(operations, taps=brx_model.TAPS):
    # Tap writes whose group (the ring operations of one burst) leaves the
    # other part of the same tap alone
    written = {(operation.burst, operation.address) for operation in operations}
    return [operation for operation in operations
            if is_tap_address(operation.address, taps)
            and (operation.burst, other_part(operation.address)) not in written]


def lone_write_coverage(operations, taps=brx_model.TAPS):
    # Name every part of every tap that has no lone write
    covered = {operation.address for operation in lone_tap_writes(operations, taps)}
    return [f"no lone write of the {part_name(address, taps)}"
            for address in range(brx_model.ADDRESS_TAP_BASE, brx_model.ADDRESS_TAP_BASE + 8 * taps)
            if address not in covered]


def symbols_changed(variant, symbols):
    # Count the symbols that differ, and any difference in number
    return sum(a != b for a, b in zip(variant, symbols)) + abs(len(variant) - len(symbols))


def with_leaked_part(case, lone):
    # Run the case again with one tap write also written to the other part of
    # the same tap: a real part's write leaks into the imaginary part and an
    # imaginary part's into the real part
    operations = []
    for operation in case.operations:
        operations.append(operation)
        if operation is lone:
            operations.append(brx_model.RingOperation(operation.burst, other_part(operation.address), operation.data))
    variant = Case(case.name, case.beats, case.truth_by_burst, operations)
    variant.run()
    return [symbol.pack() for symbol in variant.engine.symbols]


def check(case):
    engine = case.engine
    symbols = [symbol.pack() for symbol in engine.symbols]
    problems = []
    problems.extend(engine.warnings)
    if len(case.beats) > MAX_BEATS:
        problems.append(f"{len(case.beats)} beats, more than {MAX_BEATS}")
    if case.name == "workload":
        errors = payload_errors(case)
        if errors:
            problems.append(f"{errors} payload decision errors")
        offsets = {round(trace.tone.frequency / 4096) for trace in engine.bursts}
        if not {1, -1} <= offsets:
            problems.append("no burst at +-1/8 of the symbol rate")
    if case.name == "ring":
        if without_operations(case, lambda op: op.address != brx_model.ADDRESS_INVALIDATE) == symbols:
            problems.append("output does not depend on the invalidates")
        problems.extend(warm_load_problems(engine))
        if without_operations(case, lambda op: op.burst != 3) == symbols:
            problems.append("output does not depend on the mid-burst configuration change")
        problems.extend(lone_write_coverage(case.operations))
        for lone in lone_tap_writes(case.operations):
            name = f"burst {lone.burst}'s lone write of the {part_name(lone.address)}"
            dropped = symbols_changed(without_operations(case, lambda op: op is not lone), symbols)
            leaked = symbols_changed(with_leaked_part(case, lone), symbols)
            print(f"  lone write for burst {lone.burst} of {brx_model.wrap(lone.data, 12)} to the "
                  f"{part_name(lone.address)}: {dropped} symbols change without it, {leaked} if it also "
                  f"lands in the other part")
            if not dropped:
                problems.append(f"output does not show {name}")
            if not leaked:
                problems.append(f"output does not show {name} if it also lands in the other part")
    if case.name == "saturate":
        if max(trace.tracking.tap_peak for trace in engine.bursts) != 2047:
            problems.append("no tap accumulator reaches +2047")
        if not rounding_limit_used(engine):
            problems.append("no tap of 2040 to 2047 is used in filtering")
    if case.name == "malformed":
        last = len(engine.bursts) - 1
        if burst_symbols(faulty_fft_run(case), last) == burst_symbols(engine, last):
            problems.append(f"burst {last} output does not depend on bit 2 of digit 2's row in d_re * w_im")
    if case.name in ("ring", "resets") and not wide_window_neutral(engine, case.beats):
        problems.append("a search window of 128 bins or more changes a tone estimate")
    if case.name == "backtoback":
        problems.extend(collect_invalidate_problems(case))
    problems.extend(hold_invalidate_problems(case))
    if case.name == "resets":
        core = [op for op in case.operations if op.address in (brx_model.EVENT_CORE_RESET, brx_model.EVENT_BOTH_RESETS)]
        if without_operations(case, lambda op: op not in core) == symbols:
            problems.append("output does not depend on the core resets")
        problems.extend(long_form_problems(case))
        problems.extend(late_grant_problems(case))
    return problems


def warm_load_problems(engine):
    if not any(trace.loaded_valid for trace in engine.bursts):
        return ["no burst loads a saved context"]
    return []


def collect_invalidates(operations):
    return [operation for operation in operations
            if operation.address == brx_model.ADDRESS_INVALIDATE and operation.data & COLLECT_REQUEST]


def hold_invalidates(operations):
    return [operation for operation in operations
            if operation.address == brx_model.ADDRESS_INVALIDATE and operation.data & HOLD_REQUEST]


def hold_invalidate_problems(case):
    # The ring case takes an invalidate while the registers are held for the
    # snapshot of the burst before, and the output changes if it is lost
    operations = hold_invalidates(case.operations)
    if case.name == "ring" and not operations:
        return ["no invalidate taken while the registers are held for a snapshot"]
    symbols = [symbol.pack() for symbol in case.engine.symbols]
    problems = []
    for operation in operations:
        name = (f"the invalidate for burst {operation.burst} taken while the registers are held for burst "
                f"{operation.burst - 1}")
        if operation.burst < 1 or operation.data & (SNAPSHOT_REQUEST | COLLECT_REQUEST):
            problems.append(f"{name} has no burst before it, or asks for a second place")
            continue
        lost = symbols_changed(without_operations(case, lambda other: other is not operation), symbols)
        print(f"  {name}: {lost} symbols change without it")
        if not lost:
            problems.append(f"output does not show {name}")
    return problems


def run_with_every_save_valid(case):
    # Run the case again with a save that always sets its context's valid bit
    save = brx_model.ContextStore.save
    brx_model.ContextStore.save = lambda store, context, word, cancelled=False: save(store, context, word)
    try:
        return brx_model.run(case.beats, case.operations)
    finally:
        brx_model.ContextStore.save = save


def collect_invalidate_problems(case):
    # An invalidate in a burst's own collect names the burst's context, which
    # a save made valid, the burst is saved, and the next burst on the context
    # loads the initial taps and shows it
    engine = case.engine
    problems = []
    operations = collect_invalidates(case.operations)
    if not operations:
        return ["no invalidate in a burst's own collect"]
    uncancelled = run_with_every_save_valid(case)
    for operation in operations:
        burst = engine.bursts[operation.burst]
        following = [trace for trace in engine.bursts[operation.burst + 1:] if trace.context == burst.context]
        name = f"the invalidate in burst {burst.index}'s collect"
        if operation.data & 0x100 or operation.data & 63 != burst.context:
            problems.append(f"{name} does not name the burst's own context")
        unwritten = brx_model.run(case.beats, [other for other in case.operations if other is not operation])
        if not unwritten.bursts[burst.index].loaded_valid or burst.saved is None:
            problems.append(f"burst {burst.index} would not load a saved context without {name}, or is not saved")
        if not following or following[0].loaded_valid or following[0].symbol_count == 0:
            problems.append(f"no burst after {name} loads the initial taps and gives output")
        elif burst_symbols(uncancelled, following[0].index) == burst_symbols(engine, following[0].index):
            problems.append(f"burst {following[0].index}'s output does not show {name}")
    return problems


def long_form_problems(case):
    # Each long form names a burst that reaches the payload, and a long ring
    # reset covers two bursts with the registers at their reset values
    engine = case.engine
    problems = []
    for operation in case.operations:
        if operation.address < brx_model.EVENT_CORE_RESET or not operation.data & LONG_FORM:
            continue
        burst = engine.bursts[operation.burst]
        if burst.symbol_count == 0:
            problems.append(f"the long form reset of burst {burst.index} has no payload to act in")
        if operation.address == brx_model.EVENT_CORE_RESET and any(
                trace.context == burst.context for trace in engine.bursts[:burst.index]):
            problems.append(f"burst {burst.index} takes repeated core resets on a context used before")
        if operation.address == brx_model.EVENT_RING_RESET:
            pair = engine.bursts[burst.index:burst.index + 2]
            if len(pair) < 2 or pair[1].symbol_count == 0:
                problems.append(f"the long ring reset of burst {burst.index} has no second burst")
            written = [other for other in case.operations
                       if other.address < brx_model.EVENT_CORE_RESET and other.burst <= burst.index + 1]
            if written:
                problems.append(f"the long ring reset of burst {burst.index} follows ring writes")
    return problems


def late_grant_problems(case):
    # Each late grant's burst b enters the FFT after a burst that took a
    # configuration other than the reset values, and burst b + 1, which takes
    # the reset values, would give other symbols with that configuration
    engine = case.engine
    problems = []
    grants = [operation for operation in case.operations
              if operation.address >= brx_model.EVENT_CORE_RESET and operation.data & LATE_GRANT]
    if case.name == "resets" and not grants:
        problems.append("no late grant")
    for operation in grants:
        index = operation.burst
        name = f"the late grant of burst {index}"
        if operation.address != brx_model.EVENT_RING_RESET or operation.data & ~(LATE_GRANT | LATE_GRANT_PERIODS):
            problems.append(f"{name} is not on a ring reset, or sets other data bits")
            continue
        if index < 1 or index + 2 > len(engine.bursts):
            problems.append(f"{name} has no burst before or after it")
            continue
        before, burst, following = engine.bursts[index - 1:index + 2]
        shared = [other for other in case.operations if other is not operation and other.burst in (index, index + 1)]
        if shared:
            problems.append(f"{name} shares its bursts with other ring operations")
        if before.config is None or burst.config is None:
            problems.append(f"{name} follows no snapshot, or its burst does not enter the FFT")
        elif burst.config == brx_model.RingRegisters().snapshot()[0]:
            problems.append(f"{name} follows a snapshot of the reset values")
        if following.symbol_count == 0:
            problems.append(f"{name} has no payload after it")
            continue
        kept = brx_model.run(case.beats, [other for other in case.operations if other is not operation])
        if burst_symbols(kept, index + 1) == burst_symbols(engine, index + 1):
            problems.append(f"burst {index + 1}'s output is the same with the configuration before {name}")
    return problems


def faulty_fft_run(case):
    # Run the case again with the dropped row bit in every tone FFT
    exact = brx_model.tone_fft
    brx_model.tone_fft = tone_fft_with_dropped_row_bit
    try:
        return brx_model.run(case.beats, case.operations)
    finally:
        brx_model.tone_fft = exact


def burst_symbols(engine, index):
    first = sum(trace.symbol_count for trace in engine.bursts[:index])
    count = engine.bursts[index].symbol_count
    return [symbol.pack() for symbol in engine.symbols[first:first + count]]


def wide_window_neutral(engine, beats):
    # The bench writes SEARCH_WINDOW values of 128 and up around snapshots in
    # the ring and resets runs, so every burst's peak must lie in its own window
    for trace in engine.bursts:
        if trace.tone is None:
            continue
        points = brx_model.tone_fft(brx_model.fft_input(beats[trace.first_beat:trace.first_beat + 128]))
        if brx_model.estimate_tone(points, 255) != trace.tone:
            return False
    return True


def payload_errors(case):
    errors = 0
    for symbol, truth in zip(case.engine.symbols, case.truth()):
        decided = (symbol.x_i < 0, symbol.x_q < 0, symbol.y_i < 0, symbol.y_q < 0)
        errors += decided != truth
    return errors


def rounding_limit_used(engine):
    for trace in engine.bursts:
        for taps in trace.tracking.tap_history[:-brx_model.LMS_LATENCY]:
            if any(2040 <= value <= 2047 for tap in taps for value in tap):
                return True
    return False


def training_time(trace):
    # Give the first training symbol after which the slicer agrees with the training sequence
    misses = [index for index, miss in enumerate(trace.tracking.decision_errors) if miss]
    return misses[-1] + 1 if misses else 0


# Files

def write_case(case, root=CASES_PATH):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    engine = case.engine
    truth = case.truth()
    counts = [len(case.beats), len(case.operations), len(engine.symbols), len(engine.bursts)]
    files = {
        "counts.hex": [f"{value:08x}" for value in counts],
        "beats.hex": [f"{beat.pack():014x}" for beat in case.beats],
        "ring.hex": [f"{operation.pack():08x}" for operation in case.operations],
        "expect.hex": [f"{symbol.pack():010x}" for symbol in engine.symbols],
        "truth.hex": [f"{sum(bit << (3 - index) for index, bit in enumerate(row)):x}" for row in truth],
    }
    for name, lines in files.items():
        (folder / name).write_text("".join(line + "\n" for line in lines))


def report(case):
    engine = case.engine
    print(f"{case.name}: {len(case.beats)} beats, {len(case.operations)} ring operations, "
          f"{len(engine.bursts)} bursts, {len(engine.symbols)} symbols")
    for trace in engine.bursts:
        line = f"  burst {trace.index}: context {trace.context}, {trace.outcome}"
        if trace.tone:
            line += f", F0 {trace.tone.frequency}, loaded {'saved' if trace.loaded_valid else 'initial'} taps"
        if trace.tracking and len(trace.tracking.decision_errors) == 1920:
            line += f", trained at symbol {128 + training_time(trace)}"
        if trace.tracking:
            line += f", tap peak {trace.tracking.tap_peak}"
        line += f", {trace.symbol_count} symbols"
        if trace.saved:
            line += ", saved"
        print(line)


CASES = (workload, malformed, backtoback, ring, saturate, resets)


def main(root=CASES_PATH):
    failures = 0
    for make in CASES:
        case = make()
        case.run()
        report(case)
        problems = check(case)
        for problem in problems:
            print(f"  FAIL {problem}")
        failures += len(problems)
        write_case(case, root)
    readme = CASES_PATH / "README.rst"
    if not readme.exists():
        print(f"missing {readme}")
        failures += 1
    print("gen_cases: done" if not failures else f"gen_cases: {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
