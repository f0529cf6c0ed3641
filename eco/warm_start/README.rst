Warm start
==========

The warm start is a withdrawn proposal, kept here as a record. At the load
phase, a returning ONU's carrier loop would start at the frequency saved in its
context word, when that frequency lies within ``WARM_WINDOW`` (80) of the new
tone estimate. The integrator would then be loaded with
``(d << 6) + (Is & 63)``, where ``d`` is the distance on the 16-bit circle and
``Is`` the saved integrator, so that the NCO starts at the saved frequency.
Every other burst would start cold, as in release 1.0. The block specification (Burst receiver
engine, section "Warm start from the saved frequency") gives the whole change.

The change was withdrawn after the design review, section "Warm start review",
finding W1. The lock time of a returning ONU is set by the pull-in of the
random carrier phase of each new burst, so a start at the exact frequency does
not shorten it (236 symbols against 230 cold, and 240 with the warm start).
The equalizer does not wait for the carrier loop either. The RTL, model, cases
and tests of the engine do not contain it, and the change is kept here so that
it can be taken up again with another design.

Patch
-----

``model.patch`` holds the model and test side of the change against the main
line. It is a unified diff that ``git apply`` or ``patch -p1`` applies from the
repository root.

==========================  ===============================================
file                        change
==========================  ===============================================
``model/brx_model.py``      ``WARM_WINDOW``, the distance and the loaded
                            integrator, option ``warm_start`` of the engine,
                            and ``--warm-start`` for a replay
``model/warm_start.py``     new, the window and lock figures
``model/gen_cases.py``      the four ``warm_`` cases and their checks, and the
                            bursts of each release case that would start warm
``model/test_model.py``     the warm start tests, 14 more for 56 in all
``tests/cases/README.rst``  rows for the ``warm_`` cases and the bursts of the
                            release cases that would start warm
``doc/interface.rst``       the output of a warm start, and the row for an
                            invalidate that meets the context load
==========================  ===============================================

The hex files of the ``warm_`` cases are not in the patch. The generator writes
them in the patched copy.

Running the model
-----------------

The patch applies to release 1.2's sources, commit cc1a1fa, and not to
release 1.2.1's, whose model, cases and case notes moved its hunks. Run the
patched model from the root of a checkout of that commit with::

    git worktree add ../brx-1.2 cc1a1fa
    cd ../brx-1.2
    make eco-warm-model

The target copies the tracked files as they stand in your working tree to
``build/eco/warm_start/src``, applies the patch there and fails on any hunk
that does not apply exactly. It then regenerates every case, checks that the
six release cases come out exactly as ``tests/cases`` holds them, and runs the
model test and ``model/warm_start.py`` with ``window`` and then ``lock``. Logs
of each step go to ``build/eco/warm_start/logs``. The target stops at the first
step that fails. It takes about 7 minutes on one core.

One run of ``make eco-warm-model`` on the main line with this patch gave the
figures below. After that run, a comparison by hand found the four ``warm_``
cases that it generated identical to those that the proposal had committed.

==========================================  ==========================
figure                                      value
==========================================  ==========================
model test                                  55 passed, 1 expected
                                            failure
                                            (``test_warm_start_locks_sooner``)
tone estimate error without noise, largest  24.3 units
tone estimate error at 16 dB                6.2 rms, 50.8 at 99.9%,
                                            66.8 largest
saved frequency error at 16 dB              0.7 rms, 2.3 largest
lock time of 16 returning ONUs, mean        230 cold, 240 warm
lock time change, mean                      +10.0 symbols, standard
                                            error 14.1
6 returns with a tone estimate 32 or        297 cold, 292 warm
more units off, mean
==========================================  ==========================

The lock run prints ``FIGURE warm_start_lock_symbols: before 230, after 240``.

The runs behind the design review, section "Warm start review", are repeated
with::

    make eco-warm-review

The target first runs every step of ``make eco-warm-model``, then copies
``review.py`` from this folder into the copy's ``model`` folder and runs each
of its subcommands there (``lock``, ``phase``, ``equalizer``, ``moved``,
``saturate``, ``failed-save``, ``gains``, ``gains-return``, ``release-cases``,
``ring-reset``, ``edge`` and ``chain``). Each run keeps the seeds and draws of
the review, prints its key figures as ``FIGURE review_`` lines, and logs to
``build/eco/warm_start/logs/review_<run>.log``. A run fails when it exits with
an error or prints no ``FIGURE`` line of its own. When a run fails, the
target still runs the rest and lists every ``FIGURE`` line before it fails.
Set ``ECO_WARM_REVIEW_RUNS`` to run only some of them, for example
``make eco-warm-review ECO_WARM_REVIEW_RUNS=moved``. Note that ``review.py``
is not part of the patch and stops at once on a model without the warm start.
The target takes about 9 minutes on one core, of which the review runs take
1.5 minutes.

Taking it up again
------------------

A new design must answer every finding of the design review, section "Warm
start review", and not only W1.

* W1: shorten the phase pull-in, for example with a start phase taken from the
  burst itself, since no frequency preset shortens the lock.
* W2: judge the gain by the phase and equalizer error over the preamble on
  enough ONUs, because the lock time measurement cannot show it.
* W3: derive the window from the drift and the saved frequency error only
  (about 16 units), so that a moved ONU or a poor tone estimate starts cold.
* W4: keep a lock flag in a spare bit of the ``u_context_ram1`` word and
  require it, so that a word saved by a loop that never locked is not used.
* W5: derive the saved frequency term at every payload gain setting that a
  warm start must accept, and state that range.
* W6: generate ECO expected files for the six release cases, recheck their
  sensitivity checks and add the ``warm_`` cases to the bench runs, or add an
  enable bit that gives release output.
* W7: state that a ring reset discards every invalidate that no snapshot has
  taken, so that you must repeat such invalidates after a ring reset.
