# Warm start review runs
import argparse
import dataclasses
import inspect
import sys

import numpy

import brx_model
import channel
import gen_cases

from brx_model import wrap

if not hasattr(brx_model, "WARM_WINDOW"):
    raise SystemExit("review: this model has no warm start, run it in the copy that make eco-warm-model patches")

import warm_start

# Returns of warm_start.returning_onu carry 8 payload symbols
BURST_BEATS = brx_model.PAYLOAD_BEAT + 8
TRAINING_SAMPLES = warm_start.TRAINING_SAMPLES
SNR_DB = warm_start.SNR_DB


def figure(name, text):
    print(f"FIGURE review_{name}: {text}")


def start_name(trace):
    return "warm" if trace.warm else "cold"


def decision_errors(symbols, truth):
    return sum((s.x_i < 0, s.x_q < 0, s.y_i < 0, s.y_q < 0) != t for s, t in zip(symbols, truth))


def onu_bursts(rng, parameters, offsets, context, payload=8):
    # Draw one burst of the ONU per offset, each with a new carrier phase
    beats = []
    truth = []
    for offset in offsets:
        burst_parameters = dataclasses.replace(parameters, offset=offset, phase=rng.uniform(0, 1))
        burst = channel.make_burst(payload, burst_parameters, rng, context)
        beats += burst.beats
        truth += burst.truth
    return beats, truth


# Lock

def split_return(beats, warm=True, saved_frequency=None):
    # Run the first burst, replace its saved frequency if asked, then run the return
    engine = brx_model.Engine(warm_start=warm)
    engine.run(beats[:BURST_BEATS])
    if saved_frequency is not None:
        context = engine.bursts[0].context
        word = engine.store.load(context)
        word.frequency = saved_frequency
        engine.store.save(context, word)
    engine.run(beats[BURST_BEATS:])
    return engine.bursts[1]


def lock_run():
    rng = numpy.random.default_rng(warm_start.LOCK_SEED)
    print("onu  tone_error  cold_start_error  lock_cold  lock_warm  lock_exact  trained_cold  trained_warm  steady_std")
    rows = []
    for index in range(warm_start.RETURNING_ONUS):
        moved, beats = warm_start.returning_onu(rng, index % brx_model.CONTEXTS)
        carrier = warm_start.true_frequency(moved)
        cold = split_return(beats, warm=False)
        warm = split_return(beats)
        exact = split_return(beats, saved_frequency=wrap(round(carrier), 16))
        if not (exact.warm and exact.tracking.frequencies[0] == wrap(round(carrier), 16)):
            raise RuntimeError(f"ONU {index} does not start at the exact carrier")

        held = warm_start.held_frequencies(cold)
        row = dict(tone_error=cold.tone.frequency - carrier, start_error=cold.tone.frequency - held[-1],
                   cold=warm_start.lock_symbols(cold), warm=warm_start.lock_symbols(warm),
                   exact=warm_start.lock_symbols(exact),
                   trained_cold=gen_cases.training_time(cold), trained_warm=gen_cases.training_time(warm),
                   steady=float(numpy.std(held[1000:])),
                   excursion_cold=warm_start.largest_excursion(cold),
                   excursion_warm=warm_start.largest_excursion(warm))
        rows.append(row)
        print(f"{index:3d}  {row['tone_error']:+9.1f}  {row['start_error']:+15d}  {row['cold']:9d}  "
              f"{row['warm']:9d}  {row['exact']:10d}  {row['trained_cold']:12d}  {row['trained_warm']:12d}  "
              f"{row['steady']:10.2f}")

    def mean(key):
        return float(numpy.mean([row[key] for row in rows]))

    inside = sum(abs(row["start_error"]) <= warm_start.LOCK_BAND for row in rows)
    changes = numpy.array([row["warm"] - row["cold"] for row in rows], float)
    standard_error = changes.std(ddof=1) / numpy.sqrt(len(rows))
    print(f"cold starts already inside the {warm_start.LOCK_BAND}-unit band of the final held frequency: "
          f"{inside} of {len(rows)}")
    print(f"mean lock: {mean('cold'):.0f} symbols cold, {mean('warm'):.0f} warm, "
          f"{mean('exact'):.0f} at the exact carrier")
    print(f"lock time change, warm against cold: {changes.mean():+.1f} symbols, standard error {standard_error:.1f}")
    print(f"largest excursion of the held frequency from its final value: mean {mean('excursion_cold'):.1f} "
          f"units cold, {mean('excursion_warm'):.1f} warm")
    trained = {name: (128 + mean(f"trained_{name}"), 128 + max(row[f"trained_{name}"] for row in rows))
               for name in ("cold", "warm")}
    for name, (average, latest) in trained.items():
        print(f"slicer agrees with training from symbol {average:.0f} on average, {latest} at most, {name}")
    print(f"steady held frequency deviation, symbols 1128 to 2047: mean {mean('steady'):.2f} units")

    figure("lock_symbols", f"cold {mean('cold'):.0f}, warm {mean('warm'):.0f}, exact carrier {mean('exact'):.0f}")
    figure("lock_band", f"{inside} of {len(rows)} cold starts inside the {warm_start.LOCK_BAND}-unit band")
    figure("lock_change", f"{changes.mean():+.1f} symbols, standard error {standard_error:.1f}")
    figure("lock_excursion", f"cold {mean('excursion_cold'):.1f}, warm {mean('excursion_warm'):.1f} units")
    figure("lock_trained", "slicer agrees from symbol " + ", ".join(
        f"{average:.0f} ({latest}) {name}" for name, (average, latest) in trained.items()))


# Phase

def phase_run():
    trial_samples = 40
    rng = numpy.random.default_rng(warm_start.LOCK_SEED)
    locks = []
    excursions = []
    for index in range(warm_start.RETURNING_ONUS):
        context = index % brx_model.CONTEXTS
        moved, beats = warm_start.returning_onu(rng, context)
        carrier = wrap(round(warm_start.true_frequency(moved)), 16)

        # Load the first burst's save as the return would
        engine = brx_model.Engine()
        engine.run(beats[:BURST_BEATS])
        stored = engine.store.load(context)
        config, _ = engine.ring.snapshot()
        second = beats[BURST_BEATS:]
        points = brx_model.tone_fft(brx_model.fft_input(second[:brx_model.COLLECT_BEATS]))
        tone = brx_model.estimate_tone(points, config.window).frequency
        samples = [beat.samples for beat in second[brx_model.COLLECT_BEATS:]]
        integrator = wrap(carrier - tone, 16) << brx_model.INTEGRATOR_FRACTION_BITS

        # Pick the start phase with the smallest early phase error
        best = None
        for phase in range(0, 65536, 512):
            trial = brx_model.track(samples[:trial_samples], TRAINING_SAMPLES, tone, stored.taps, phase, config,
                                    loaded_integrator=integrator)
            cost = sum(abs(value) for value in trial.phase_errors)
            if best is None or cost < best[0]:
                best = (cost, phase)

        tracking = brx_model.track(samples, TRAINING_SAMPLES, tone, stored.taps, best[1], config,
                                   loaded_integrator=integrator)
        estimate = brx_model.ToneEstimate(0, 0, 0, 0, 1, 0, tone)
        trace = brx_model.BurstTrace(1, 0, 0, "end in payload", tone=estimate, tracking=tracking)
        locks.append(warm_start.lock_symbols(trace))
        excursions.append(warm_start.largest_excursion(trace))
        print(f"ONU {index}: exact frequency, start phase {best[1]} chosen from the first {trial_samples} "
              f"symbols, lock after {locks[-1]} symbols, largest excursion {excursions[-1]}")

    print(f"mean lock with frequency and phase both preset: {numpy.mean(locks):.0f} symbols")
    locked = sum(lock == 0 for lock in locks)
    figure("phase_symbols", f"mean lock {numpy.mean(locks):.0f}, {locked} of {len(locks)} after 0 symbols, "
           f"largest excursion {min(excursions)} to {max(excursions)} units")


# Equalizer

def held_integrator_track():
    # Rebuild the model's track() with the integrator left at its loaded value
    # for the first hold samples. The model has no such option, so its source
    # is edited here, and an edit that no longer matches stops the run.
    source = inspect.getsource(brx_model.track)
    edits = (("loaded_integrator=0):", "loaded_integrator=0, hold=0):"),
             ("integrator = sat(integrator + (phase_error << ki), 20)",
              "integrator = sat(integrator + (phase_error << ki), 20) if j >= hold else integrator"))
    for old, new in edits:
        if source.count(old) != 1:
            raise RuntimeError(f"brx_model.track no longer holds exactly one '{old}'")
        source = source.replace(old, new)
    namespace = dict(vars(brx_model))
    exec(source, namespace)
    return namespace["track"]


def equalizer_run():
    hold_symbols = 64
    spans = ((0, 64), (64, 256), (256, 896), (896, 1920))
    held_track = held_integrator_track()

    def run_return(beats, warm, hold=0):
        original = brx_model.track
        if hold:
            brx_model.track = lambda *arguments, **options: held_track(*arguments, hold=hold, **options)
        try:
            engine = brx_model.run(beats, warm_start=warm)
        finally:
            brx_model.track = original
        return engine.bursts[1]

    def error_energy(tracking):
        return numpy.array([sum(re * re + im * im for re, im in errors)
                            for errors in tracking.errors[:TRAINING_SAMPLES]], float)

    rng = numpy.random.default_rng(warm_start.LOCK_SEED)
    results = {"cold": [], "warm": [], "warm, integrator held": []}
    for index in range(warm_start.RETURNING_ONUS):
        moved, beats = warm_start.returning_onu(rng, index % brx_model.CONTEXTS)
        traces = {"cold": run_return(beats, False), "warm": run_return(beats, True),
                  "warm, integrator held": run_return(beats, True, hold_symbols)}
        line = f"ONU {index}:"
        for name, trace in traces.items():
            energy = error_energy(trace.tracking)
            means = [float(energy[start:end].mean()) for start, end in spans]
            lock = warm_start.lock_symbols(trace)
            results[name].append((lock, means))
            line += f" {name} lock {lock}, error energy " + "/".join(f"{value:.0f}" for value in means) + ";"
        print(line)

    print("error energy spans, training symbols " + ", ".join(f"{128 + start} to {127 + end}" for start, end in spans))
    for name, rows in results.items():
        lock = numpy.mean([row[0] for row in rows])
        means = numpy.mean([row[1] for row in rows], axis=0)
        print(f"{name}: mean lock {lock:.0f} symbols, mean error energy " + ", ".join(f"{value:.1f}" for value in means))
        label = name.replace("warm, integrator held", "held")
        figure(f"equalizer_{label}", f"lock {lock:.0f}, error energy " + ", ".join(f"{value:.1f}" for value in means))


# Moved

def moved_run():
    draws = 12
    for drift in (20, 40, 60, 72):
        rng = numpy.random.default_rng([74, drift])
        rows = []
        for draw in range(draws):
            offset = rng.uniform(-warm_start.OFFSET_LIMIT, warm_start.OFFSET_LIMIT)
            parameters = warm_start.draw_parameters(rng, offset, SNR_DB)
            moved = offset + drift / warm_start.UNITS_PER_CYCLE_PER_SYMBOL
            beats, _ = onu_bursts(rng, parameters, (offset, moved), 9)
            carrier = warm_start.true_frequency(moved)
            cold = brx_model.run(beats).bursts[1]
            warm = brx_model.run(beats, warm_start=True).bursts[1]
            row = dict(warm=warm.warm, distance=warm.distance,
                       start_cold=cold.tracking.frequencies[0] - carrier,
                       start_warm=warm.tracking.frequencies[0] - carrier,
                       lock_cold=warm_start.lock_symbols(cold), lock_warm=warm_start.lock_symbols(warm))
            rows.append(row)
            print(f"drift {drift:+d}, draw {draw}: distance {row['distance']:+d}, {start_name(warm)}, "
                  f"NCO starts {row['start_cold']:+.1f} from the carrier cold and {row['start_warm']:+.1f} warm, "
                  f"lock {row['lock_cold']} cold, {row['lock_warm']} warm")

        taken = [row for row in rows if row["warm"]]
        text = f"{len(taken)} of {draws} start warm"
        if taken:
            distances = [row["distance"] for row in taken]
            text += (f", distances {max(distances):+d} to {min(distances):+d}, start error "
                     f"{numpy.mean([abs(row['start_cold']) for row in taken]):.1f} cold and "
                     f"{numpy.mean([abs(row['start_warm']) for row in taken]):.1f} warm, lock "
                     f"{numpy.mean([row['lock_cold'] for row in taken]):.0f} cold and "
                     f"{numpy.mean([row['lock_warm'] for row in taken]):.0f} warm")
        print(f"drift {drift:+d}: {text}")
        figure(f"moved_{drift}", text)


# Saturate

def saturate_run():
    carrier = 2048
    case = gen_cases.saturate()
    case.run()
    truth = case.truth()
    for warm in (False, True):
        engine = brx_model.run(case.beats, case.operations, warm_start=warm)
        print(f"warm start {'on' if warm else 'off'}: {decision_errors(engine.symbols, truth)} payload decision "
              f"errors in {len(truth)} symbols")
        for trace in engine.bursts:
            line = (f"  burst {trace.index}: F0 {trace.tone.frequency} "
                    f"({trace.tone.frequency - carrier:+d} from the carrier), {start_name(trace)}")
            if trace.distance is not None:
                line += f" at distance {trace.distance:+d}"
            line += (f", NCO starts {trace.tracking.frequencies[0] - carrier:+d} from the carrier, "
                     f"lock {warm_start.lock_symbols(trace)}")
            if trace.saved:
                line += (f", saves {trace.saved.frequency} ({trace.saved.frequency - carrier:+d}), "
                         f"integrator {trace.saved.integrator}")
            print(line)

    first, second = engine.bursts[:2]
    figure("saturate_burst_0", f"lock {warm_start.lock_symbols(first)} of {TRAINING_SAMPLES}, saves "
           f"{first.saved.frequency} for a carrier at {carrier}, integrator {first.saved.integrator}")
    figure("saturate_burst_1", f"{start_name(second)} at distance {second.distance:+d}, NCO starts "
           f"{second.tracking.frequencies[0] - carrier:+d} from the carrier")


# Failed save

def failed_save_run():
    carrier = 2048
    first_beats = brx_model.PAYLOAD_BEAT + 64
    case = gen_cases.saturate()
    first = case.beats[:first_beats]
    operations = [operation for operation in case.operations if operation.burst == 0]

    # Restore the step sizes for the return
    operations.append(brx_model.RingOperation(1, brx_model.ADDRESS_STEP_PREAMBLE, 6))
    operations.append(brx_model.RingOperation(1, brx_model.ADDRESS_STEP_PAYLOAD, 9))

    rng = numpy.random.default_rng(78)
    returns = []
    for draw in range(4):
        parameters = warm_start.draw_parameters(rng, 1 / 16, SNR_DB)
        burst = channel.make_burst(64, parameters, rng, 17)
        beats = first + burst.beats
        results = []
        for warm in (False, True):
            engine = brx_model.run(beats, operations, warm_start=warm)
            symbols = engine.symbols[-len(burst.truth):]
            results.append((engine.bursts[1], decision_errors(symbols, burst.truth)))
        (cold, cold_errors), (warm, warm_errors) = results
        saved = engine.bursts[0].saved
        returns.append((cold.tone.frequency - carrier, warm))
        print(f"draw {draw}: first burst saves {saved.frequency} ({saved.frequency - carrier:+d}), "
              f"lock {warm_start.lock_symbols(engine.bursts[0])}; return F0 {cold.tone.frequency - carrier:+d} "
              f"from the carrier, {start_name(warm)} at distance {warm.distance:+d}, NCO starts "
              f"{warm.tracking.frequencies[0] - carrier:+d}, lock {warm_start.lock_symbols(cold)} cold and "
              f"{warm_start.lock_symbols(warm)} warm, payload decision errors {cold_errors} cold and "
              f"{warm_errors} warm")

    on_carrier = sum(error == 0 for error, _ in returns)
    taken = sum(trace.warm for _, trace in returns)
    distances = ", ".join(f"{trace.distance:+d}" for _, trace in returns)
    figure("failed_save", f"{taken} of {len(returns)} returns start warm, F0 on the carrier in {on_carrier}, "
           f"distances {distances}")


# Gains

def gains_run():
    bursts = 30
    payload = 64
    for kp, ki in ((1, 0), (1, 2), (2, 3), (1, 4), (3, 4), (2, 5)):
        rng = numpy.random.default_rng([75, kp, ki])
        errors = []
        wrong = 0
        for _ in range(bursts):
            offset = rng.uniform(-warm_start.OFFSET_LIMIT, warm_start.OFFSET_LIMIT)
            burst = channel.make_burst(payload, warm_start.draw_parameters(rng, offset, SNR_DB), rng)
            operations = [brx_model.RingOperation(0, brx_model.ADDRESS_PLL_PAYLOAD, ki << 4 | kp)]
            engine = brx_model.run(burst.beats, operations)
            errors.append(engine.bursts[0].saved.frequency - warm_start.true_frequency(offset))
            wrong += decision_errors(engine.symbols, burst.truth)
        errors = numpy.array(errors)
        text = (f"saved frequency error rms {numpy.sqrt(numpy.mean(errors ** 2)):.1f}, largest "
                f"{numpy.max(numpy.abs(errors)):.1f} units, {wrong} payload decision errors in {bursts * payload} "
                f"symbols")
        print(f"payload kp {kp}, ki {ki}: {text}")
        figure(f"gains_kp{kp}_ki{ki}", text)


# Gains return

def gains_return_run():
    draws = 12
    payload_gains = 4 << 4 | 1
    operations = [brx_model.RingOperation(0, brx_model.ADDRESS_PLL_PAYLOAD, payload_gains)]
    rng = numpy.random.default_rng(76)
    rows = []
    for draw in range(draws):
        moved, beats = warm_start.returning_onu(rng, 9)
        carrier = warm_start.true_frequency(moved)
        cold = brx_model.run(beats, operations).bursts[1]
        warm = brx_model.run(beats, operations, warm_start=True).bursts[1]
        row = dict(draw=draw, warm=warm.warm, start_cold=cold.tracking.frequencies[0] - carrier,
                   start_warm=warm.tracking.frequencies[0] - carrier)
        rows.append(row)
        print(f"draw {draw}: distance {warm.distance:+d}, {start_name(warm)}, NCO starts "
              f"{row['start_cold']:+.1f} from the carrier cold and {row['start_warm']:+.1f} warm, lock "
              f"{warm_start.lock_symbols(cold)} cold, {warm_start.lock_symbols(warm)} warm")

    taken = [row for row in rows if row["warm"]]
    worse = sum(abs(row["start_warm"]) > abs(row["start_cold"]) for row in taken)
    farthest = max(taken, key=lambda row: abs(row["start_warm"]))
    text = (f"{len(taken)} of {draws} start warm, {worse} of them farther from the carrier than the tone "
            f"estimate, mean start error {numpy.mean([abs(row['start_cold']) for row in taken]):.1f} cold and "
            f"{numpy.mean([abs(row['start_warm']) for row in taken]):.1f} warm")
    print(text)
    figure("gains_return", text)
    figure("gains_return_farthest", f"draw {farthest['draw']} starts {abs(farthest['start_warm']):.1f} off warm, "
           f"{abs(farthest['start_cold']):.1f} cold")


# Release cases

def read_case(name):
    folder = gen_cases.CASES_PATH / name
    beats = [brx_model.Beat.unpack(word) for word in brx_model.read_hex(folder / "beats.hex")]
    operations = [brx_model.RingOperation(word >> 24, word >> 16 & 255, word & 0xFFFF)
                  for word in brx_model.read_hex(folder / "ring.hex")]
    return beats, operations, brx_model.read_hex(folder / "expect.hex")


def release_cases_run():
    names = ("workload", "malformed", "backtoback", "ring", "saturate", "resets")
    changes = []
    for name in names:
        beats, operations, expected = read_case(name)
        cold = brx_model.run(beats, operations)
        if [symbol.pack() for symbol in cold.symbols] != expected:
            raise RuntimeError(f"{name}: the model with the warm start off does not give expect.hex")

        warm = brx_model.run(beats, operations, warm_start=True)
        produced = [symbol.pack() for symbol in warm.symbols]
        changed = sum(got != want for got, want in zip(produced, expected)) + abs(len(produced) - len(expected))
        starts = ", ".join(f"{trace.index} ({trace.distance:+d})" for trace in warm.bursts if trace.warm)
        changes.append(changed)
        print(f"{name}: warm bursts (distance) {starts or 'none'}, {changed} of {len(expected)} symbols differ "
              f"from expect.hex")
        figure(f"release_cases_{name}", f"warm bursts {starts or 'none'}, {changed} of {len(expected)} symbols differ")

    differing = sum(changed > 0 for changed in changes)
    print(f"{differing} of {len(names)} release cases differ")
    figure("release_cases", f"{differing} of {len(names)} cases differ, {min(changes)} to {max(changes)} symbols")


# Ring reset

def ring_reset_case(ring_reset):
    kept = 30
    other = 31
    rng = numpy.random.default_rng(707)
    case = gen_cases.Case("ring_reset_invalidate", warm_start=True)
    kept_onu = gen_cases.Onu(rng, kept, 0.05)
    other_onu = gen_cases.Onu(rng, other, -0.03)

    # Save context 30, then invalidate it while a burst of context 31 is dropped in collect
    burst = kept_onu.burst(40)
    case.add(burst.beats, burst.truth)
    case.add(gen_cases.cut(other_onu.burst(0).beats, 60))
    gen_cases.write(case.operations, 1, brx_model.ADDRESS_INVALIDATE, kept)
    if ring_reset:
        gen_cases.write(case.operations, 1, brx_model.EVENT_RING_RESET, 0)
    burst = kept_onu.burst(40)
    case.add(burst.beats, burst.truth)
    case.run()
    return case.engine


def ring_reset_run():
    for ring_reset in (False, True):
        engine = ring_reset_case(ring_reset)
        trace = engine.bursts[2]
        loaded = "the saved word" if trace.loaded_valid else "the initial taps"
        start = f"warm at distance {trace.distance:+d}" if trace.warm else "cold"
        label = "with" if ring_reset else "without"
        print(f"ring reset {'after' if ring_reset else 'without'} the invalidate: burst 1 "
              f"{engine.bursts[1].outcome}, burst 2 loads {loaded}, {start}")
        figure(f"ring_reset_{label}", f"burst 2 loads {loaded}, {start}")


# Edge

def edge_run():
    rng = numpy.random.default_rng(77)
    warm_count = 0
    returns = 0
    wrong = 0
    for window in (24, 16):
        for offset in (0.125, -0.125):
            for drift in (8, -8):
                parameters = warm_start.draw_parameters(rng, offset, SNR_DB)
                moved = offset + drift / warm_start.UNITS_PER_CYCLE_PER_SYMBOL
                beats, truth = onu_bursts(rng, parameters, (offset, moved), 9, payload=32)
                operations = [brx_model.RingOperation(0, brx_model.ADDRESS_SEARCH_WINDOW, window)]
                engine = brx_model.run(beats, operations, warm_start=True)
                trace = engine.bursts[1]
                errors = decision_errors(engine.symbols, truth)
                carrier = warm_start.true_frequency(moved)
                returns += 1
                warm_count += trace.warm
                wrong += errors
                print(f"window {window} bins, offset {offset:+.3f}, drift {drift:+d}: F0 {trace.tone.frequency} "
                      f"({trace.tone.frequency - carrier:+.1f}), {start_name(trace)} at distance "
                      f"{trace.distance:+d}, NCO starts {trace.tracking.frequencies[0] - carrier:+.1f} from the "
                      f"carrier, lock {warm_start.lock_symbols(trace)}, {errors} payload decision errors")
    figure("edge", f"{warm_count} of {returns} returns start warm, {wrong} payload decision errors")


# Chain

def chain_run():
    bursts = 6
    rng = numpy.random.default_rng(79)
    offset = rng.uniform(-warm_start.OFFSET_LIMIT, warm_start.OFFSET_LIMIT)
    parameters = warm_start.draw_parameters(rng, offset, SNR_DB)
    carrier = warm_start.true_frequency(offset)
    beats, _ = onu_bursts(rng, parameters, (offset,) * bursts, 9)
    engine = brx_model.run(beats, warm_start=True)
    for trace in engine.bursts:
        distance = "none" if trace.distance is None else f"{trace.distance:+d}"
        print(f"burst {trace.index}: F0 {trace.tone.frequency - carrier:+.1f} from the carrier, distance "
              f"{distance}, {start_name(trace)}, loaded integrator {trace.loaded_integrator}, saves "
              f"{trace.saved.frequency - carrier:+.1f} from the carrier, integrator {trace.saved.integrator}")
    warm_count = sum(trace.warm for trace in engine.bursts)
    largest = max(abs(trace.saved.frequency - carrier) for trace in engine.bursts)
    figure("chain", f"{warm_count} of {len(engine.bursts)} bursts start warm, saved frequency at most "
           f"{largest:.1f} from the carrier")


RUNS = {
    "lock": (lock_run, "lock time cold, warm and at the exact carrier"),
    "phase": (phase_run, "lock time with the carrier frequency and phase both preset"),
    "equalizer": (equalizer_run, "equalizer error with the integrator held at a warm start"),
    "moved": (moved_run, "returns of ONUs that moved 20 to 72 units"),
    "saturate": (saturate_run, "saturate case with the warm start on"),
    "failed-save": (failed_save_run, "good return loading the word of a burst that never locked"),
    "gains": (gains_run, "saved frequency error against the payload loop gains"),
    "gains-return": (gains_return_run, "returning ONUs with a payload ki of 4"),
    "release-cases": (release_cases_run, "release cases replayed with the warm start on"),
    "ring-reset": (ring_reset_run, "invalidate lost to a ring reset"),
    "edge": (edge_run, "returns at the edge of the offset range"),
    "chain": (chain_run, "six bursts of one ONU in a row"),
}


def main():
    parser = argparse.ArgumentParser(description="Run one of the warm start review runs on the patched model")
    commands = parser.add_subparsers(dest="run", required=True, metavar="RUN")
    for name, (_, summary) in RUNS.items():
        commands.add_parser(name, help=summary)
    arguments = parser.parse_args()

    # Flush every line so that a log follows the run
    sys.stdout.reconfigure(line_buffering=True)
    print(f"review {arguments.run}: {RUNS[arguments.run][1]}")
    RUNS[arguments.run][0]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
