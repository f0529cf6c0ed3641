# Burst receiver engine reference model
import argparse
import dataclasses
import pathlib

import tables

TAPS = 2
PLL_LATENCY = 9
LMS_LATENCY = 6
DECISION_LEVEL = 32
COLLECT_BEATS = 128
PAYLOAD_BEAT = 2048
CONTEXTS = 64
SEED_X = 0x7FFF
SEED_Y = 0x1D2B

ADDRESS_PLL_PREAMBLE = 0x01
ADDRESS_PLL_PAYLOAD = 0x02
ADDRESS_STEP_PREAMBLE = 0x03
ADDRESS_STEP_PAYLOAD = 0x04
ADDRESS_SEARCH_WINDOW = 0x05
ADDRESS_INVALIDATE = 0x06
ADDRESS_TAP_BASE = 0x20
EVENT_CORE_RESET = 0xF0
EVENT_RING_RESET = 0xF1
EVENT_BOTH_RESETS = 0xF2

REGISTER_DEFAULTS = {
    ADDRESS_PLL_PREAMBLE: 0x0001,
    ADDRESS_PLL_PAYLOAD: 0x0001,
    ADDRESS_STEP_PREAMBLE: 0x0006,
    ADDRESS_STEP_PAYLOAD: 0x0009,
    ADDRESS_SEARCH_WINDOW: 0x0018,
}

REGISTER_MASKS = {
    ADDRESS_PLL_PREAMBLE: 0x0077,
    ADDRESS_PLL_PAYLOAD: 0x0077,
    ADDRESS_STEP_PREAMBLE: 0x000F,
    ADDRESS_STEP_PAYLOAD: 0x000F,
    ADDRESS_SEARCH_WINDOW: 0x00FF,
}

HXX, HXY, HYX, HYY = range(4)

SINE = tables.nco_quarter_sine()
TWIDDLE_RE = tables.fft_twiddle_re()
TWIDDLE_IM = tables.fft_twiddle_im()


# Number formats

def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def sgn(value):
    return 1 if value >= 0 else -1


def round_tap(value):
    return min((value + 8) >> 4, 127)


def bitrev8(index):
    return int(f"{index:08b}"[::-1], 2)


# Beats and symbols

@dataclasses.dataclass
class Beat:
    start: bool
    end: bool
    context: int
    samples: tuple  # x0_i, x0_q, x1_i, x1_q, y0_i, y0_q, y1_i, y1_q

    def pack(self):
        word = (int(self.start) << 55) | (int(self.end) << 54) | ((self.context & 63) << 48)
        for index, value in enumerate(self.samples):
            word |= (value & 63) << (42 - 6 * index)
        return word

    @classmethod
    def unpack(cls, word):
        samples = tuple(wrap(word >> (42 - 6 * index), 6) for index in range(8))
        return cls(bool(word >> 55 & 1), bool(word >> 54 & 1), word >> 48 & 63, samples)


@dataclasses.dataclass
class Symbol:
    first: bool
    last: bool
    context: int
    x_i: int
    x_q: int
    y_i: int
    y_q: int

    def pack(self):
        word = (int(self.first) << 39) | (int(self.last) << 38) | ((self.context & 63) << 32)
        for index, value in enumerate((self.x_i, self.x_q, self.y_i, self.y_q)):
            word |= (value & 255) << (24 - 8 * index)
        return word


@dataclasses.dataclass
class RingOperation:
    burst: int
    address: int
    data: int

    def pack(self):
        return (self.burst & 255) << 24 | (self.address & 255) << 16 | (self.data & 0xFFFF)


# Configuration

@dataclasses.dataclass
class ActiveConfig:
    kp_preamble: int
    ki_preamble: int
    kp_payload: int
    ki_payload: int
    mu_preamble: int
    mu_payload: int
    window: int
    taps: list  # [tap] = (re, im), tap = f * N + n


def default_taps(taps=TAPS):
    values = [[0, 0] for _ in range(4 * taps)]
    values[HXX * taps + 1][0] = 1024
    values[HYY * taps + 1][0] = 1024
    return values


class RingRegisters:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.tap_values = default_taps(self.taps)
        self.pending = set()

    def write(self, address, data):
        data &= 0xFFFF
        tap_end = ADDRESS_TAP_BASE + 8 * self.taps
        if address in REGISTER_MASKS:
            value = data & REGISTER_MASKS[address]

            # A step size of 0 is stored as 1
            if address in (ADDRESS_STEP_PREAMBLE, ADDRESS_STEP_PAYLOAD) and value == 0:
                value = 1
            self.registers[address] = value
        elif address == ADDRESS_INVALIDATE:
            if data >> 8 & 1:
                self.pending.update(range(CONTEXTS))
            else:
                self.pending.add(data & 63)
        elif ADDRESS_TAP_BASE <= address < tap_end:
            offset = address - ADDRESS_TAP_BASE
            self.tap_values[offset // 2][offset % 2] = wrap(data, 12)

    def read(self, address):
        tap_end = ADDRESS_TAP_BASE + 8 * self.taps
        if address in REGISTER_MASKS:
            return self.registers[address]
        if ADDRESS_TAP_BASE <= address < tap_end:
            offset = address - ADDRESS_TAP_BASE
            return self.tap_values[offset // 2][offset % 2] & 0xFFFF
        return 0

    def snapshot(self):
        registers = self.registers
        config = ActiveConfig(
            kp_preamble=registers[ADDRESS_PLL_PREAMBLE] & 7,
            ki_preamble=registers[ADDRESS_PLL_PREAMBLE] >> 4 & 7,
            kp_payload=registers[ADDRESS_PLL_PAYLOAD] & 7,
            ki_payload=registers[ADDRESS_PLL_PAYLOAD] >> 4 & 7,
            mu_preamble=registers[ADDRESS_STEP_PREAMBLE],
            mu_payload=registers[ADDRESS_STEP_PAYLOAD],
            window=registers[ADDRESS_SEARCH_WINDOW],
            taps=[list(tap) for tap in self.tap_values],
        )
        invalidates = set(self.pending)
        self.pending.clear()
        return config, invalidates


# Context store

@dataclasses.dataclass
class ContextWord:
    taps: list
    frequency: int
    integrator: int
    phase: int


def context_base(taps=TAPS):
    return 48 * taps


def pack_context(word, taps=TAPS):
    half = 2 * taps
    words = [0, 0]
    for index, (real, imag) in enumerate(word.taps):
        ram, position = divmod(index, half)
        words[ram] |= (real & 0xFFF) << (24 * position)
        words[ram] |= (imag & 0xFFF) << (24 * position + 12)
    base = context_base(taps)
    words[0] |= (word.frequency & 0xFFFF) << base
    words[0] |= (word.phase & 0xFFFF) << (base + 16)
    words[1] |= (word.integrator & 0xFFFFF) << base
    return tuple(words)


def unpack_context(words, taps=TAPS):
    half = 2 * taps
    tap_values = []
    for index in range(4 * taps):
        ram, position = divmod(index, half)
        tap_values.append([wrap(words[ram] >> (24 * position), 12), wrap(words[ram] >> (24 * position + 12), 12)])
    base = context_base(taps)
    return ContextWord(tap_values, wrap(words[0] >> base, 16), wrap(words[1] >> base, 20),
                       wrap(words[0] >> (base + 16), 16))


class ContextStore:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.words = [(0, 0)] * CONTEXTS
        self.valid = [False] * CONTEXTS

    def invalidate(self, contexts):
        for context in contexts:
            self.valid[context] = False

    def save(self, context, word, cancelled=False):
        # A save after the burst's own snapshot invalidated its context
        # writes the word but leaves the context invalid
        self.words[context] = pack_context(word, self.taps)
        if not cancelled:
            self.valid[context] = True

    def load(self, context):
        if not self.valid[context]:
            return None
        return unpack_context(self.words[context], self.taps)


# Tone acquisition

def fft_input(collect_beats):
    points = []
    for beat in collect_beats:
        x0_i, x0_q, x1_i, x1_q = beat.samples[:4]
        points.append((x0_i << 9, x0_q << 9))
        points.append((x1_i << 9, x1_q << 9))
    return points


def tone_fft(points):
    # Run the eight constant-geometry stages, output in position order
    array = list(points)
    for stage in range(8):
        result = [None] * 256
        for k in range(128):
            a_re, a_im = array[k]
            b_re, b_im = array[k + 128]
            result[2 * k] = (wrap((a_re + b_re) >> 1, 16), wrap((a_im + b_im) >> 1, 16))
            exponent = (k >> stage) << stage
            w_re = TWIDDLE_RE[exponent]
            w_im = TWIDDLE_IM[exponent]
            d_re = a_re - b_re
            d_im = a_im - b_im
            result[2 * k + 1] = (wrap((d_re * w_re - d_im * w_im) >> 12, 16),
                                 wrap((d_re * w_im + d_im * w_re) >> 12, 16))
        array = result
    return array


def magnitude(point):
    return abs(point[0]) + abs(point[1])


def signed_bin(bin_index):
    return bin_index if bin_index < 128 else bin_index - 256


@dataclasses.dataclass
class ToneEstimate:
    peak_bin: int
    peak_magnitude: int
    left_magnitude: int
    right_magnitude: int
    direction: int
    delta: int
    frequency: int


def estimate_tone(outputs, window):
    by_bin = [None] * 256
    for position, point in enumerate(outputs):
        by_bin[bitrev8(position)] = point

    # Search the window in position order
    peak_bin = None
    peak_magnitude = -1
    for position, point in enumerate(outputs):
        bin_index = bitrev8(position)
        if abs(signed_bin(bin_index)) > window:
            continue
        value = magnitude(point)
        if value > peak_magnitude:
            peak_bin = bin_index
            peak_magnitude = value

    # Interpolate toward the larger neighbour
    right = magnitude(by_bin[(peak_bin + 1) % 256])
    left = magnitude(by_bin[(peak_bin - 1) % 256])
    if right >= left:
        direction, neighbour = 1, right
    else:
        direction, neighbour = -1, left
    total = peak_magnitude + neighbour
    delta = (64 * neighbour) // total if total else 0
    frequency = wrap(256 * signed_bin(peak_bin) + 4 * direction * delta, 16)
    return ToneEstimate(peak_bin, peak_magnitude, left, right, direction, delta, frequency)


# NCO and derotation

def sine(phase):
    quadrant = phase >> 14 & 3
    index = phase >> 6 & 255
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[255 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[255 - index]


def cosine(phase):
    return sine((phase + 16384) & 0xFFFF)


def derotate(sample_i, sample_q, sin_value, cos_value):
    rotated_i = sat(rnd(sample_i * cos_value + sample_q * sin_value, 8), 8)
    rotated_q = sat(rnd(sample_q * cos_value - sample_i * sin_value, 8), 8)
    return rotated_i, rotated_q


# Training symbols

class TrainingLfsr:
    def __init__(self, seed):
        self.state = seed

    def step(self):
        bit = (self.state >> 14 ^ self.state >> 13) & 1
        self.state = ((self.state << 1) | bit) & 0x7FFF
        return bit

    def symbol(self):
        level_i = -DECISION_LEVEL if self.step() else DECISION_LEVEL
        level_q = -DECISION_LEVEL if self.step() else DECISION_LEVEL
        return level_i, level_q


def training_symbols(count):
    lfsr_x = TrainingLfsr(SEED_X)
    lfsr_y = TrainingLfsr(SEED_Y)
    return [(lfsr_x.symbol(), lfsr_y.symbol()) for _ in range(count)]


# Carrier and equalizer loops

@dataclasses.dataclass
class Tracking:
    symbols: list = dataclasses.field(default_factory=list)
    phase_errors: list = dataclasses.field(default_factory=list)
    corrections: list = dataclasses.field(default_factory=list)
    integrators: list = dataclasses.field(default_factory=list)
    decision_errors: list = dataclasses.field(default_factory=list)  # slicer against training symbol
    errors: list = dataclasses.field(default_factory=list)
    tap_history: list = dataclasses.field(default_factory=list)
    taps: list = None
    integrator: int = 0
    phase: int = 0
    tap_peak: int = 0


def track(samples, payload_from, tone_frequency, loaded_taps, loaded_phase, config,
          taps=TAPS, pll_latency=PLL_LATENCY, lms_latency=LMS_LATENCY, keep_taps=False):
    """Run active samples j = 0.. (beat 128 + j) through derotation, equalizer and loops."""
    count = len(samples)
    tap_values = [list(tap) for tap in loaded_taps]
    rounded_history = []
    corrections_by_sample = []
    integrator = 0
    phase = loaded_phase
    line_x = [(0, 0)] * taps
    line_y = [(0, 0)] * taps
    lfsr_x = TrainingLfsr(SEED_X)
    lfsr_y = TrainingLfsr(SEED_Y)
    result = Tracking()
    rounded_now = [(round_tap(re), round_tap(im)) for re, im in tap_values]

    for j in range(count):
        payload = j >= payload_from

        # Derotate with the correction from PLL_LATENCY samples back
        correction = corrections_by_sample[j - pll_latency] if j >= pll_latency else 0
        frequency = wrap(tone_frequency + correction, 16)
        phase0 = phase
        phase1 = wrap(phase + frequency, 16)
        phase = wrap(phase + 2 * frequency, 16)
        sin0, cos0 = sine(phase0 & 0xFFFF), cosine(phase0 & 0xFFFF)
        sin1, cos1 = sine(phase1 & 0xFFFF), cosine(phase1 & 0xFFFF)
        x0_i, x0_q, x1_i, x1_q, y0_i, y0_q, y1_i, y1_q = samples[j]
        rx0 = derotate(x0_i, x0_q, sin0, cos0)
        rx1 = derotate(x1_i, x1_q, sin1, cos1)
        ry0 = derotate(y0_i, y0_q, sin0, cos0)
        ry1 = derotate(y1_i, y1_q, sin1, cos1)

        # Shift the delay lines
        line_x = [rx1, rx0] + line_x[:taps - 2]
        line_y = [ry1, ry0] + line_y[:taps - 2]

        # Filter with the taps of sample j - LMS_LATENCY
        if j >= lms_latency:
            rounded = rounded_history[j - lms_latency]
        else:
            rounded = rounded_now
        sums = []
        for first_fir, second_fir in ((HXX, HXY), (HYX, HYY)):
            sum_re = 0
            sum_im = 0
            for fir, line in ((first_fir, line_x), (second_fir, line_y)):
                for n in range(taps):
                    tap_re, tap_im = rounded[fir * taps + n]
                    line_re, line_im = line[n]
                    sum_re += tap_re * line_re - tap_im * line_im
                    sum_im += tap_re * line_im + tap_im * line_re
            sums.append((sum_re, sum_im))
        soft = [(sat(rnd(re, 6), 8), sat(rnd(im, 6), 8)) for re, im in sums]

        # Decide and form errors
        sliced = [(sgn(re) * DECISION_LEVEL, sgn(im) * DECISION_LEVEL) for re, im in soft]
        if payload:
            decisions = sliced
        else:
            decisions = [lfsr_x.symbol(), lfsr_y.symbol()]
            result.decision_errors.append(sliced != decisions)
        errors = [(d_re - y_re, d_im - y_im) for (d_re, d_im), (y_re, y_im) in zip(decisions, soft)]
        phase_error = 0
        for (d_re, d_im), (y_re, y_im) in zip(decisions, soft):
            phase_error += sgn(d_re) * y_im - sgn(d_im) * y_re

        # Update the loop filter
        kp = config.kp_payload if payload else config.kp_preamble
        ki = config.ki_payload if payload else config.ki_preamble
        integrator = sat(integrator + (phase_error << ki), 20)
        correction = sat((phase_error << kp) + (integrator >> 6), 16)
        corrections_by_sample.append(correction)

        # Update the taps
        mu = config.mu_payload if payload else config.mu_preamble
        for fir, error, line in ((HXX, errors[0], line_x), (HXY, errors[0], line_y),
                                 (HYX, errors[1], line_x), (HYY, errors[1], line_y)):
            error_re, error_im = error
            for n in range(taps):
                line_re, line_im = line[n]
                product_re = error_re * line_re + error_im * line_im
                product_im = error_im * line_re - error_re * line_im
                tap = tap_values[fir * taps + n]
                tap[0] = sat(tap[0] + rnd(product_re, mu), 12)
                tap[1] = sat(tap[1] + rnd(product_im, mu), 12)
                result.tap_peak = max(result.tap_peak, tap[0], tap[1])
        rounded_history.append([(round_tap(re), round_tap(im)) for re, im in tap_values])
        if keep_taps:
            result.tap_history.append([list(tap) for tap in tap_values])

        if payload:
            result.symbols.append(soft)
        result.phase_errors.append(phase_error)
        result.corrections.append(correction)
        result.integrators.append(integrator)
        result.errors.append(errors)

    # Advance the phase register to P(J + 2)
    correction = corrections_by_sample[count - pll_latency] if count >= pll_latency else 0
    frequency = wrap(tone_frequency + correction, 16)
    result.phase = wrap(phase + 2 * frequency, 16)
    result.taps = tap_values
    result.integrator = integrator
    return result


# Engine

@dataclasses.dataclass
class BurstTrace:
    index: int
    context: int
    first_beat: int
    outcome: str
    config: ActiveConfig = None
    loaded_valid: bool = False
    tone: ToneEstimate = None
    tracking: Tracking = None
    symbol_count: int = 0
    saved: ContextWord = None
    events: list = dataclasses.field(default_factory=list)


class Engine:
    def __init__(self, taps=TAPS, pll_latency=PLL_LATENCY, lms_latency=LMS_LATENCY, keep_taps=False):
        self.taps = taps
        self.pll_latency = pll_latency
        self.lms_latency = lms_latency
        self.keep_taps = keep_taps
        self.ring = RingRegisters(taps)
        self.store = ContextStore(taps)
        self.symbols = []
        self.bursts = []
        self.warnings = []

    def run(self, beats, ring_operations=()):
        operations = list(ring_operations)
        position = 0
        while position < len(beats):
            if not beats[position].start:
                position += 1
                continue
            position = self.burst(beats, position, operations)
        return self.symbols

    def write_group(self, index, operations):
        # Write the burst's ring operations and collect its reset events
        events = []
        for operation in operations:
            if operation.burst != index:
                continue
            if operation.address >= EVENT_CORE_RESET:
                events.append(operation.address)
            else:
                self.ring.write(operation.address, operation.data)
        return events

    def take_snapshot(self):
        # Requested at the edge that enters the FFT, so a burst dropped in
        # collect takes none and its writes and invalidates wait for the next
        config, invalidates = self.ring.snapshot()
        self.store.invalidate(invalidates)
        return config, invalidates

    def apply_events(self, events):
        # Reset events act after the burst they cut
        for event in events:
            if event in (EVENT_CORE_RESET, EVENT_BOTH_RESETS):
                self.store.invalidate(range(CONTEXTS))
            if event in (EVENT_RING_RESET, EVENT_BOTH_RESETS):
                self.ring.reset()

    def burst(self, beats, position, operations):
        index = len(self.bursts)
        context = beats[position].context
        events = self.write_group(index, operations)
        trace = BurstTrace(index, context, position, "dropped in collect", events=events)
        self.bursts.append(trace)

        # Collect beats 0 to 127
        collect = []
        while len(collect) < COLLECT_BEATS:
            if position >= len(beats):
                raise ValueError(f"burst {index} is cut off in collect by the end of the input")
            beat = beats[position]
            if beat.start and collect:
                self.apply_events(events)
                return position
            collect.append(beat)
            position += 1
            if beat.end:
                self.apply_events(events)
                return position

        # Take the snapshot, estimate the tone and load the context
        config, invalidates = self.take_snapshot()
        trace.config = config
        trace.tone = estimate_tone(tone_fft(fft_input(collect)), config.window)
        stored = self.store.load(context)
        trace.loaded_valid = stored is not None
        loaded_taps = stored.taps if stored else config.taps
        loaded_phase = stored.phase if stored else 0

        # Take beats 128 to the end
        samples = []
        saved = False
        while True:
            if position >= len(beats):
                raise ValueError(f"burst {index} is cut off by the end of the input")
            beat = beats[position]
            beat_number = COLLECT_BEATS + len(samples)
            if beat.start:
                trace.outcome = "start in payload" if beat_number >= PAYLOAD_BEAT else "start in preamble"
                saved = beat_number >= PAYLOAD_BEAT
                break
            samples.append(beat.samples)
            position += 1
            if beat.end:
                saved = beat_number >= PAYLOAD_BEAT
                trace.outcome = "end in payload" if saved else "end in preamble"
                break

        payload_from = PAYLOAD_BEAT - COLLECT_BEATS
        if samples:
            tracking = track(samples, payload_from, trace.tone.frequency, loaded_taps, loaded_phase, config,
                             self.taps, self.pll_latency, self.lms_latency, self.keep_taps)
        else:
            tracking = None
        trace.tracking = tracking

        # Emit payload symbols
        if tracking and tracking.symbols:
            count = len(tracking.symbols)
            for number, ((x_i, x_q), (y_i, y_q)) in enumerate(tracking.symbols):
                self.symbols.append(Symbol(number == 0, number == count - 1, context, x_i, x_q, y_i, y_q))
            trace.symbol_count = count

        # Save unless a core reset cuts the burst
        core_reset = any(event in (EVENT_CORE_RESET, EVENT_BOTH_RESETS) for event in events)
        if saved and not core_reset:
            frequency = wrap(trace.tone.frequency + (tracking.integrator >> 6), 16)
            trace.saved = ContextWord([list(tap) for tap in tracking.taps], frequency,
                                      tracking.integrator, tracking.phase)
            self.store.save(context, trace.saved, cancelled=context in invalidates)
        self.apply_events(events)
        return position


def run(beats, ring_operations=(), **options):
    engine = Engine(**options)
    engine.run(beats, ring_operations)
    return engine


# Case replay

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def replay(folder, trace_burst=None):
    counts = read_hex(folder / "counts.hex")
    beats = [Beat.unpack(word) for word in read_hex(folder / "beats.hex")]
    operations = [RingOperation(word >> 24, word >> 16 & 255, word & 0xFFFF) for word in read_hex(folder / "ring.hex")]
    expected = read_hex(folder / "expect.hex")
    if [len(beats), len(operations), len(expected)] != counts[:3]:
        print(f"{folder}: file lengths {len(beats)}, {len(operations)}, {len(expected)} differ from counts.hex {counts[:3]}")
        return 1
    engine = run(beats, operations)

    # Print one line per burst
    for trace in engine.bursts:
        line = f"burst {trace.index}: context {trace.context}, beat {trace.first_beat}, {trace.outcome}"
        if trace.tone:
            line += f", peak bin {trace.tone.peak_bin}, delta {trace.tone.delta}, F0 {trace.tone.frequency}"
            line += f", {'saved' if trace.loaded_valid else 'initial'} context"
        line += f", {trace.symbol_count} symbols"
        if trace.saved:
            line += f", saved frequency {trace.saved.frequency}, integrator {trace.saved.integrator}, phase {trace.saved.phase}"
        print(line)

    # Print the loops of one burst sample by sample
    if trace_burst is not None:
        tracking = engine.bursts[trace_burst].tracking
        for j, (phase_error, correction) in enumerate(zip(tracking.phase_errors, tracking.corrections)):
            print(f"  beat {COLLECT_BEATS + j}: phase error {phase_error}, correction {correction}, "
                  f"integrator {tracking.integrators[j]}, errors {tracking.errors[j]}")

    # Compare with the expected symbols
    produced = [symbol.pack() for symbol in engine.symbols]
    mismatches = [index for index, (got, want) in enumerate(zip(produced, expected)) if got != want]
    if len(produced) != len(expected) or mismatches:
        print(f"{folder}: {len(mismatches)} symbols differ, {len(produced)} produced, {len(expected)} expected")
        return 1
    print(f"{folder}: {len(produced)} symbols match expect.hex")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Replay a testbench case through the model")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--trace", type=int, metavar="BURST", help="print the loops of one burst")
    arguments = parser.parse_args()
    raise SystemExit(replay(arguments.folder, arguments.trace))
