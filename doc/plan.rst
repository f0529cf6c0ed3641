Burst receiver engine
=====================

The burst receiver engine takes one upstream burst at a time from the burst
store, finds the carrier tone of the burst, locks a carrier PLL to it, trains a
2x2 LMS equalizer on the preamble and streams equalized dual-polarization soft
symbols to the demapper. It is hardened as one flat ASAP7 block, ``brx``, whose
top module is ``brx_engine``. Everything in the core runs on ``core_clk`` at
1.0 GHz. The configuration ring runs on ``ring_clk`` at 250 MHz, asynchronous
to ``core_clk``.

This document is the specification of the block. It gives every arithmetic
step bit exact, so that you can build the reference model, the RTL and the
testbench from it alone. The ports, registers and transfer rules are in the
interface specification.

Parameters
----------

=================  =======  ===========================================
name               value    meaning
=================  =======  ===========================================
``TAPS`` (N)       2        taps per FIR, allowed 2 to 4
``PLL_LATENCY``    9        samples from a phase error to its first use
``LMS_LATENCY``    6        samples from a tap update to its first use
``DRAIN_SLOTS``    8        fill slots after the last sample of a burst
=================  =======  ===========================================

``TAPS`` is a parameter of ``brx_engine``, of the model and of the context word
layout. It was set from the cell count of the first synthesis, which gave
75,800 cells at N = 3 (9,770 um2 with scan flops) against a planned 50,000
placed cells. N = 2 is the nearest (see the sizing section). The two latencies are fixed by the pipeline below. The model takes
them as parameters, so that a change of the pipeline is made in both at once.

Number formats
--------------

All values are two's complement integers. ``>>>`` is an arithmetic shift right,
which truncates toward minus infinity. ``sat(x, w)`` clamps ``x`` to the range
of a signed ``w``-bit integer. ``wrap(x, w)`` keeps the low ``w`` bits and reads
them as signed. ``round(x, s)`` is ``(x + 2**(s-1)) >>> s`` for ``s`` of 1 or
more, and ``x`` for ``s`` of 0.

============================  ======  ==========================================
quantity                      bits    scale
============================  ======  ==========================================
input sample, I or Q          6       integer
derotated sample, I or Q      8       twice the input scale
NCO phase and frequency       16      2\ :sup:`-16` cycle, per sample
sine and cosine               10      511 is +1
equalizer tap, held           12      1024 is +1 (10 fraction bits)
equalizer tap, filtering      8       64 is +1 (6 fraction bits)
soft symbol, I or Q           8       the decision level ``A`` is 32
loop filter integrator        20      2\ :sup:`-22` cycle per sample
FFT point, I or Q             16      integer
============================  ======  ==========================================

Slots and the pipeline
----------------------

The pipeline moves as a whole. Every edge of ``core_clk`` at which the stall is
low advances every pipeline register by one slot. A slot holds one sample pair
per polarization (one symbol at two samples per symbol), or nothing. A slot
that holds nothing is a fill slot. Each slot carries a tag down the pipeline:

=========  ====  ====================================================
field      bits  meaning
=========  ====  ====================================================
valid      1     the slot holds a sample of the current burst
phase      2     0 collect or none, 1 training, 2 payload
first      1     first payload symbol of the burst
last       1     last sample of the burst
context    6     ONU context index of the burst
=========  ====  ====================================================

Every loop update, LFSR step and step-size or gain select is enabled by the
tag of its own stage, never by the state of the burst controller. "Active"
below means a tag with valid set and phase 1 or 2.

========  ==========================================================
stage     registers loaded at the edge
========  ==========================================================
S0        port registers, then the four-entry input FIFO; its head
S1        derotation products, 16 of 6 x 10 bits
S2        derotated samples, rounded and saturated to 8 bits
S3        equalizer delay line
S4        tap products, 16N of 8 x 8 bits
S5        adder trees for the X and Y outputs
S6        soft symbols, decisions, errors and phase error
S7        loop filter; LMS update products
S8        NCO frequency register; 12-bit tap accumulators
S9        NCO phase and table outputs; taps rounded to 8 bits
========  ==========================================================

A sample is popped from the head of the input FIFO into S1 at an edge where
the stall is low and the burst controller takes a sample. Otherwise a fill slot
enters S1.

Derotation
----------

The NCO holds a phase register ``P`` and a frequency register ``F`` (both 16
bits) and registered sine and cosine for two phases. For the ``j``-th active
sample pair of a burst (``j`` = 0 for symbol 128):

* ``phi0(j) = P(j)`` and ``phi1(j) = wrap(P(j) + f(j), 16)``
* ``P(j+1) = wrap(P(j) + 2 f(j), 16)``
* ``P(0)`` is the phase from the context load
* ``f(j) = wrap(F0 + c(j - PLL_LATENCY), 16)``, where ``F0`` is the tone
  estimate of the burst and ``c(m)`` is the loop filter correction after the
  phase error of active sample ``m`` (``c(m) = 0`` for ``m < 0``)

Sample 0 of each polarization (the earlier) uses ``phi0``, and sample 1 uses
``phi1``. In RTL terms, the edge that pops sample ``j`` into S1 also loads the
table registers for sample ``j+1`` and advances ``P``. The context load leaves
the table registers holding the values of sample 0 and ``P`` holding ``P(1)``,
so after the last active sample ``J`` of a burst the phase register holds
``P(J + 2)``, which is the phase that the save stores. ``F`` is loaded from the
correction register every slot, so that the correction of sample ``m`` (loaded
into S7 when ``m`` reaches it) reaches ``f`` of sample ``m + 9``.

Sine and cosine come from a quarter-wave table of 256 entries,

``T[i] = round_half_away(511 * sin(2 pi (i + 0.5) / 1024))`` for ``i`` in 0 to 255.

For a phase ``p``, take ``q = p[15:14]`` and ``i = p[13:6]``. Then
``sin(p)`` is ``T[i]``, ``T[255-i]``, ``-T[i]``, ``-T[255-i]`` for ``q`` of 0,
1, 2, 3, and ``cos(p) = sin(p + 16384)``.

The derotated sample of an input ``(si, sq)`` with phase ``p`` is

* ``di = sat(round(si * cos(p) + sq * sin(p), 8), 8)``
* ``dq = sat(round(sq * cos(p) - si * sin(p), 8), 8)``

The saturation never acts: with 6-bit inputs and this table every derotated
value lies within -90 to 90, so the RTL leaves it out.

Equalizer
---------

The delay line of each polarization holds the ``N`` newest derotated samples,
``v[0]`` the newest. An active slot shifts in its two samples (``v[0] = s1``,
``v[1] = s0``, ``v[n] = old v[n-2]`` for ``n`` of 2 and up). A slot that is not
active shifts in two zeros the same way. Every collect, FFT and load slot is
not active, so the delay line is all zero at the first training symbol for
``N`` up to 4.

The four FIRs each have ``N`` complex taps held at 12 bits, ``hxx``, ``hxy``,
``hyx`` and ``hyy``. Each is rounded to 8 bits for filtering,
``r = min((c + 8) >>> 4, 127)``, so that 2,040 to 2,047 give 127 and not -128.

* ``sx = sum over n of (hxx[n] * vx[n] + hxy[n] * vy[n])``
* ``sy = sum over n of (hyx[n] * vx[n] + hyy[n] * vy[n])``

with full-precision complex products (no conjugate). The soft symbols are
``y = sat(round(s, 6), 8)`` for I and Q of each polarization.

Slicer, training and errors
---------------------------

The decision level is ``A = 32``. On the payload the decision is
``d = (sgn(yi) A, sgn(yq) A)`` with ``sgn(0) = +1``. On the preamble it is the
training symbol.

The training symbols come from one 15-bit LFSR per polarization, reseeded when
a burst loads its context: ``0x7FFF`` for X and ``0x1D2B`` for Y. A step is
``b = s[14] xor s[13]``, ``s = {s[13:0], b}``. Each active training slot (at
S6) takes two steps per polarization. The first step's ``b`` gives I and the
second Q, with ``b = 0`` for ``+A`` and ``b = 1`` for ``-A``.

The error is ``e = d - y`` (9 bits, I and Q). The phase error is

``pe = (sgn(dxi) yxq - sgn(dxq) yxi) + (sgn(dyi) yyq - sgn(dyq) yyi)``

(11 bits), the imaginary part of the soft symbol times the conjugate of the
decision, summed over both polarizations.

Loop filter
-----------

The gains are the power-of-two shifts ``kp`` and ``ki`` (0 to 7) of the
configuration, for the preamble or the payload as the S7 tag says. On each
active slot at S7:

* ``I' = sat(I + (pe << ki), 20)``
* ``c = sat((pe << kp) + (I' >>> 6), 16)``

``I`` and ``c`` are cleared at the context load. The correction ``c`` is held
between active slots.

LMS update
----------

At S7 each tap gets the product of the error and the conjugate of the delay
line sample that it multiplied at S4 (the delay line is carried along from S3
to S7 for this).

* ``hxx[n]``, ``hxy[n]``: ``p = ex * conj(vx[n])``, ``ex * conj(vy[n])``
* ``hyx[n]``, ``hyy[n]``: ``p = ey * conj(vx[n])``, ``ey * conj(vy[n])``

On each active slot at S8, ``c' = sat(c + round(p, mu), 12)`` for I and Q of
every tap, where ``mu`` (1 to 15) is the preamble or payload step size shift
that the tag selects. The rounded taps at S9 are those that S4 uses, so the
taps used for the output of active sample ``j`` hold all updates from samples
up to ``j - LMS_LATENCY``.

Loop latencies
--------------

==============================  ==========  =======
loop                            measured    bound
==============================  ==========  =======
PLL, derotation to first use    9 cycles    12
LMS, delay line to first use    7 cycles    10
==============================  ==========  =======

The PLL loop is counted from the edge that loads a sample's products into S1 to
the edge that first loads products using its correction (``phi1`` of the
sample 9 slots later, and ``phi0`` one slot after that). The LMS loop is counted
from the edge that loads a sample into the delay line to the first S4 products
that use its update.

Tone acquisition
----------------

Collect writes 256 X-polarization samples into ``u_fft_ram0``. Input sample
``n`` (``n = 2k`` for sample 0 and ``2k + 1`` for sample 1 of beat ``k``) is
the FFT point ``x[n] = (si << 9, sq << 9)``. Each 64-bit word ``w`` holds the
points ``2w`` (bits 31:0) and ``2w + 1`` (bits 63:32), real part in the lower
16 bits of each half.

The FFT is a constant-geometry radix-2 decimation in frequency over 8 stages.
Stage ``s`` (0 to 7) reads the array of the previous stage and writes

* ``y[2k] = (x[k] + x[k + 128]) >>> 1``
* ``y[2k + 1] = ((x[k] - x[k + 128]) * W(e)) >>> 12``

for ``k`` of 0 to 127, with ``e = (k >> s) << s`` and the twiddle
``W(e) = (round_half_away(2047 cos(2 pi e / 256)), round_half_away(-2047 sin(2 pi e / 256)))``.
The complex product is full precision, and each part is shifted and then kept
to 16 bits by ``wrap``. The shifts keep every point inside 16 bits for 6-bit
inputs. Stage 0 reads ``u_fft_ram0`` and writes ``u_fft_ram1``, and the stages
alternate, so stage 7 writes ``u_fft_ram0``. The output point at position
``i`` is bin ``bitrev8(i)``.

Each stage reads words ``j`` and ``j + 64`` and writes words ``2j`` and
``2j + 1``, for ``j`` of 0 to 63, one read and one write a cycle.

Peak search runs on the outputs of stage 7 in the order of their positions,
0 to 255. The magnitude is ``M = |re| + |im|``. Bin ``b`` has the signed index
``k = b`` for ``b < 128`` and ``b - 256`` otherwise. Only bins with
``|k| <= window`` take part. A bin replaces the current peak only if its
magnitude is strictly greater, so the first of equal peaks wins.

Interpolation reads the two neighbours of the peak bin (bins ``b - 1`` and
``b + 1``, modulo 256, whether or not they are in the window). With ``Mr`` and
``Ml`` their magnitudes and ``Mk`` the peak's:

* if ``Mr >= Ml``: ``g = +1``, ``Mn = Mr``, else ``g = -1``, ``Mn = Ml``
* ``delta = floor(64 Mn / (Mk + Mn))`` (0 to 64, since a neighbour outside the
  window may exceed the peak); 0 where ``Mk + Mn`` is 0
* ``F0 = wrap(256 k + 4 g delta, 16)``

``F0`` is the NCO frequency for the burst.

Burst sequence
--------------

A burst is a run of input beats from one with ``burst_start`` to one with
``burst_end``. Beat ``k`` carries symbol ``k``.

===========  ==================================  ===============
phase        slots                               input
===========  ==================================  ===============
idle         until a beat with start             popped, dropped
collect      beats 0 to 127                      popped
FFT          8 x 134 = 1,072                     held
load         20                                  held
training     beats 128 to 2,047                  popped
payload      beats 2,048 to the end              popped
drain        8 fill slots                        held
save         1                                   held
===========  ==================================  ===============

The input is held for 1,092 cycles per burst between collect and training
when nothing stalls, against the bound of 1,400. The load phase reads the
context, finds the peak neighbours, divides, presets the NCO, loads the taps
and reseeds the LFSRs. The next burst's collect starts after the save, so a
save always completes before any later read of the same context.

A burst that breaks the rules is handled as follows.

=======================================  ==========================================
case                                     outcome
=======================================  ==========================================
beat without start in idle               dropped
end within beats 0 to 127                burst dropped, back to idle
start within beats 1 to 127              burst dropped, collect restarts there
end within beats 128 to 2,047            beat used, then drain, no output, no save
start within beats 128 to 2,047          not popped; drain, no save
end in the payload                       beat used and marked last; drain, save
start in the payload                     not popped; previous beat marked last;
                                         drain, save
start on beat 2,048                      as a start in the payload: beat 2,047
                                         marked last, no symbol, drain, save
=======================================  ==========================================

A one-cycle burst (start and end on one beat) is an end within beats 0 to 127.
A beat with both start and end in training or the payload is handled as a
start: it is not popped, the burst ends as for a start there, and the beat then
begins a one-beat burst, which is dropped.
The start beat that ends a burst stays at the FIFO head and begins the next
burst after the save.

Only payload symbols reach ``sym_*``. The first carries ``sym_first`` and the
last ``sym_last``.

Context store
-------------

The two 64x256 macros hold one word each for every context, at the same
address, and are read and written together. ``u_context_ram0`` holds the FIRs
of the X output and ``u_context_ram1`` those of the Y output, so that both
macros carry state at every N.

=========  =========================  ======================================
macro      bits                       field
=========  =========================  ======================================
both       ``24m + 11 : 24m``         real part of the macro's tap ``m``
both       ``24m + 23 : 24m + 12``    imaginary part of the macro's tap ``m``
ram0       ``B + 15 : B``             frequency estimate
ram0       ``B + 31 : B + 16``        NCO phase register
ram1       ``B + 19 : B``             loop filter integrator ``I``
both       the rest                   zero
=========  =========================  ======================================

Tap ``m`` of ``u_context_ram0`` is tap ``i = m`` and tap ``m`` of
``u_context_ram1`` is tap ``i = 2N + m``, for ``m`` from 0 to ``2N - 1``.
``B = 48 N`` (96, 144 and 192 at N = 2, 3 and 4). Tap ``i = f N + n`` is tap
``n`` of FIR ``f`` (0 ``hxx``, 1 ``hxy``, 2 ``hyx``, 3 ``hyy``). The frequency
estimate is ``wrap(F0 + (I >>> 6), 16)`` and the NCO phase is the phase
register ``P(J + 2)``. The fields sit at these bits for each allowed ``N``.

===  ==========  ===========  ===========  ===========  ============  ===========
N    taps in     frequency    NCO phase    bits used    integrator    bits used
     each macro  estimate     in ram0      in ram0      in ram1       in ram1
===  ==========  ===========  ===========  ===========  ============  ===========
2    95:0        111:96       127:112      128          115:96        116
3    143:0       159:144      175:160      176          163:144       164
4    191:0       207:192      223:208      224          211:192       212
===  ==========  ===========  ===========  ===========  ============  ===========

A valid bit for each context says whether the word has been saved since the
context was last invalidated. At the load phase:

* taps: the stored word if valid, else the configured initial taps
* ``P``: the stored phase if valid, else 0
* ``F0``: the tone estimate of this burst, always
* ``I`` and ``c``: 0, always

The stored frequency estimate and integrator are kept for the record of the
ONU and are not loaded, so that a new tone estimate is never replaced by an old
one.

The save writes the taps, ``wrap(F0 + (I >>> 6), 16)``, ``I`` and ``P`` after
the last update of the burst, and sets the context's valid bit. Only a burst
that reached the payload and ended there is saved.

A change that would start the carrier loop of a returning ONU at its saved
frequency is specified in "Warm start from the saved frequency" below. It is a
withdrawn proposal, and the engine does not contain it.

Warm start from the saved frequency
-----------------------------------

This section is a withdrawn proposal, kept as a record. It specifies a change
that the design review (section "Warm start review", finding W1) showed cannot
deliver its purpose. The
lock time of a returning ONU is set by the pull-in of the carrier phase of each
new burst, so starting the loop at the exact frequency does not shorten it. The
engine does not contain the change. Its model, cases and tests are kept as a
patch in ``eco/warm_start``, and ``make eco-warm-model`` applies the patch to a
copy of the sources and gives the window and lock figures below.

The change starts the carrier loop of a returning ONU at the frequency that
its last saved burst ended at. At the load phase the engine compares the saved
frequency estimate of a valid context with the new tone estimate ``F0``. If the
two lie within ``WARM_WINDOW`` of each other on the 16-bit circle, the burst
starts warm: the integrator is loaded so that the NCO runs at the saved
frequency, with the fraction that the saved integrator held. Every other burst
starts cold, exactly as release 1.0 starts it from the same context word, so a
run in which no burst starts warm gives release 1.0's output bit for bit. The
window is a fixed constant of the RTL, and the change adds no port and no
register.

=================  =======  ====================================================
name               value    meaning
=================  =======  ====================================================
``WARM_WINDOW``    80       largest distance ``|d|`` of a warm start, in
                            2\ :sup:`-16` cycle per sample (0.31 FFT bins, or
                            0.0024 of the symbol rate)
=================  =======  ====================================================

Decision
~~~~~~~~

Let ``Fs`` be the frequency estimate field and ``Is`` the integrator field of
the stored word. The distance is

``d = wrap(Fs - F0, 16)``

which is the signed difference on the circle of 16-bit frequencies, from -32,768
to 32,767. The burst starts warm if the context is valid and
``-WARM_WINDOW <= d <= WARM_WINDOW``. The difference is never taken on 17 bits,
so a saved frequency of 32,742 and a tone estimate of -32,752 give ``d = -42``
and a warm start.

The valid bit is the one that the burst's own snapshot left (see below). ``F0``
is formed at load slot 13 and the word is staged at slot 1, and neither changes
before the load at slot 15, so the RTL can register the decision at slot 14.

Load
~~~~

=====================  ==========================  ===============================
quantity               cold start (release 1.0)    warm start
=====================  ==========================  ===============================
taps                   stored if valid, else the   stored
                       initial taps
``P(0)``               stored if valid, else 0     stored
``F0``, the NCO base   tone estimate               tone estimate
``I``                  0                           ``I0 = (d << 6) + (Is & 63)``
``c(m)``, ``m < 0``    0                           ``d``
``f(j)``, ``j < 9``    ``F0``                      ``wrap(F0 + d, 16) = Fs``
LFSRs                  reseeded                    reseeded
=====================  ==========================  ===============================

``I0`` keeps the low 6 bits of ``Is``, the bits that ``I >>> 6`` drops, and
replaces the rest by ``d``, so ``I0 >>> 6 = d`` exactly. Because ``|d|`` is at
most 80, ``I0`` lies within -5,120 and 5,183 and never reaches the 20-bit limits.
In RTL terms ``I0`` is ``{d[13:0], Is[5:0]}`` and no saturation is needed.
``c(m) = d`` for ``m < 0`` is ``sat((0 << kp) + (I0 >>> 6), 16)``, the value that
the loop filter itself would form from ``I0``.

At the context load the RTL therefore loads the correction register with ``d``
and the integrator with ``I0``, and loads the frequency register and the later
table phase from ``Fs`` in place of ``F0``. The base register still takes
``F0``, so ``f(j) = wrap(F0 + c(j - PLL_LATENCY), 16)`` holds as before. The
loop filter runs exactly as in "Loop filter", with ``I`` starting at ``I0``, and
its first correction reaches ``f(9)``.

The save is unchanged. It writes the taps, ``wrap(F0 + (I >>> 6), 16)``, ``I``
and ``P(J + 2)``, where ``F0`` is the tone estimate of this burst, also after a
warm start.

The stored phase and taps keep their present use. The carrier phase of a new
burst is unrelated to the saved phase, so the loop acquires the phase in either
case, and loading the phase as release 1.0 does keeps the cold path unchanged.
The stored integrator above its fraction is not used.

Special cases
~~~~~~~~~~~~~

=========================================  =====================================================
case                                       outcome
=========================================  =====================================================
context never saved, invalidated over      cold. The load sees the initial word with the valid
the ring, or after a core reset            bit clear. A core reset leaves every context invalid,
                                           so the first burst after it always starts cold.
ring reset                                 no effect on the valid bits, and the pending
                                           invalidates are discarded, so the next burst of a
                                           saved context can start warm
invalidate while the burst loads its       the load sees the valid bit after this burst's own
context                                    snapshot. Invalidates reach the valid bits only at a
                                           snapshot, in FFT stages 0 to 6, never between a
                                           snapshot and the load. An invalidate taken after the
                                           grant goes with the next snapshot, so this burst can
                                           start warm and the next burst of the context starts
                                           cold. One whose byte 3 is taken around the grant
                                           goes with this snapshot or the next, as the
                                           interface specification gives.
word from a burst that failed or ended     cannot exist. Only a burst that reached the payload
early                                      saves, after the whole preamble. A burst dropped in
                                           collect, ended in the preamble or cut by a core reset
                                           saves nothing, and the context keeps the older word,
                                           which the next burst can use.
word from a burst whose loop did not       judged like any other word. A saturated integrator
lock                                       puts ``Fs`` about 8,192 from that burst's ``F0``,
                                           far outside the window.
``d = -32,768``                            cold, as ``|d| > WARM_WINDOW``
frequencies on both sides of +-32,768      judged on the circle as above. Tone estimates there
                                           need a search window of 128 bins and a carrier near
                                           one symbol rate.
edge of the 1/8 offset range               nothing special. A warm start can begin the NCO up to
                                           ``WARM_WINDOW`` beyond 4,096, far inside its range.
gains changed between bursts               no effect, as the scale of ``I`` does not depend on
                                           ``kp`` or ``ki``
warm start in a burst that ends in the     no save, as in release 1.0
preamble
=========================================  =====================================================

Three rows of this table are wrong, as the design review found. A loop that
wanders without saturating can save a word inside the window (W4). Burst 0 of
the ``saturate`` case saves 1,974 for a carrier at 2,048, and a good return of
that ONU starts warm 74 units off. The gains do not change the scale of ``I``,
but they change the error of the saved frequency (W5), which is 25.1 units rms
and 76.4 at most with a payload ki of 4 and kp of 1, against 2.3 in the window.
A ring reset also discards every invalidate that no snapshot has taken (W7),
so an invalidated context can start warm, which the invalidate row rules out.

Window
~~~~~~

The window must accept a returning ONU that has not moved by more than it
should follow, whatever the error of the new tone estimate. A warm start
compares two estimates of the carrier, so the window is the sum of the error
of each and the drift between bursts. The figures below come from
``model/warm_start.py window`` in the run of ``make eco-warm-model``, at
16 dB (the SNR of the model's lock test) and offsets drawn over the 1/8
range.

==========================================  =========  ===========================
term                                        units      source
==========================================  =========  ===========================
tone estimate error, largest of 12,000      66.8       rms 6.2, 99.9% below 50.8
draws
saved frequency error, largest of 200       2.3        rms 0.7
bursts
drift that the block follows                8          the lock band below
sum                                         77.1
``WARM_WINDOW``                             80         the sum, rounded up
==========================================  =========  ===========================

The tone estimate error has two parts. For a clean tone ``x`` bins from the peak
bin, ``Mn / (Mk + Mn)`` is close to ``|x|``, and the floor of the quotient pulls
the estimate up to 4 units toward the peak. A sweep of 2,001 offsets without
noise gives 24.3 units at worst, where 6-bit quantization decides which
neighbour is larger near a bin centre. The tail comes from noise making the wrong
neighbour the larger one. The estimate then lands on the other side of the bin
centre, about ``2 x 256 |x|`` units off, so the largest errors come from tones
as far from a bin centre as noise can still swap the neighbours.

The block follows a drift of up to 8 units between two bursts of an ONU. A
saved frequency that has moved by less than that is still inside the lock band,
while one that has moved further is on average a worse start than a fresh tone
estimate, with its rms error of 6.2 units. A return beyond the window starts
cold, as in release 1.0, so a window that is too narrow only loses warm starts.

Note that the design review found a window this wide to be harmful (W3). It
accepts an ONU that has moved by up to about 77 units, and at a move of 72
units with an accurate tone estimate every return starts warm and locks after
460 symbols on average against 142 cold.

The farthest that a warm start can begin from the carrier is
``WARM_WINDOW`` plus the largest tone estimate error, 147 units. The patched
model test ``test_farthest_warm_start_locks_within_the_preamble`` starts the
loop there on four bursts. They lock after 561 to 751 symbols, with the final
frequency within 1 unit of the carrier and no payload error.

Lock time
~~~~~~~~~

The lock time of a burst is the number of training symbols, counted from
symbol 128, before the held frequency ``wrap(F0 + (I >>> 6), 16)`` after each
training symbol enters the band of 8 units around its value after symbol 2,047
and stays there. The testbench can compute it from ``u_carrier_pll.integrator``
and ``u_nco.base_frequency`` after each active S7 update.

``model/warm_start.py lock``, also part of ``make eco-warm-model``, draws 16
ONUs at 16 dB with offsets over the 1/8 range and the default gains. Each
sends a burst and returns after a drift of up to 8 units, and the return runs
cold and warm.

========================================  ==========  ==========
returning ONUs                            cold        warm
========================================  ==========  ==========
16 drawn, all start warm, mean            230         240
6 drawn with a tone estimate 32 or more   297         292
units off, mean
========================================  ==========  ==========

The run prints ``FIGURE warm_start_lock_symbols: before 230, after 240``. The
mean change is +10.0 symbols with a standard error of 14.1, so the warm start
does not shorten the lock measurably. The lock time is set by the phase pull-in
at the start of each burst, since the phase of a new burst is random. Pulling it
in moves the held frequency away from its final value by 21.2 units on average
in the run (largest excursion), warm or cold, while the warm start removes only
the tone estimate error of 6.2 units rms. The held frequency then settles over a
few hundred symbols in either case. The patched model test
``test_warm_start_locks_sooner`` holds this as an expected failure.

These figures are not a gain, and the design review showed that no frequency
preset can give one (W1). Started at the exact carrier frequency, the same 16
returns lock after 236 symbols on average. The measurement cannot show a real
gain either (W2), because 15 of the 16 cold starts already begin inside its
band of 8 units, and holding the integrator for the first 64 training symbols
makes it read 24 symbols with no lower equalizer error.

ECO size
~~~~~~~~

The change was planned as an ECO made by hand on the routed database. It adds
the distance, the window compare and one flop to the load logic, and widens the
integrator, correction and NCO frequency loads. The context word, the valid bit and ``F0``
are already held in registers. The count below is by function, in ASAP7 cells
of the sizes that the netlist already uses.

========================================================  ==========  ========
function                                                  added       removed
========================================================  ==========  ========
``d``, 16-bit ripple subtract (XNOR, XOR and MAJ a bit)   48 to 64    0
window compare, 9-bit sign test and two 7-bit bounds,     20 to 25    0
AND with the valid bit
decision flop, registered at load slot 14                 1           0
integrator and correction load, 36 bits: each load-clear  37          36
term becomes an AO22, and one AND of load and decision
NCO start frequency, 16 AO22 and an inverter into the     17          0
frequency register and the later table phase
select and hold buffers                                   4 to 10     0
total                                                     127 to 154  36
========================================================  ==========  ========

As a check, the carrier loop and NCO units with and without the change, and the
new logic alone, were synthesized with the flow's synthesis steps and ABC
mapping, outside the flow and not kept. The new logic with a Kogge-Stone
subtract gave 150 cells, the carrier loop unit grew by 54 and the NCO did not
change, about 204 cells in all, which sets the upper end.

The proposal estimated the bounds below for the ECO, with margin over these
counts. They are not sign-off goals, since the change is not built.

=======================  ============  =============================================
quantity                 bound         reason
=======================  ============  =============================================
cells added              250           0.5% of 52,733 placed cells
cells removed            50            the 36 load-clear terms and a few buffers
cells moved              100           none planned, legalization around the new
                                       cells
nets rerouted            400           up to 210 new nets, 40 nets that gain loads
                                       (``Fs``, ``Is[5:0]``, ``F0``, valid), 36
                                       changed gate inputs and 2 scan nets
flops added              1             the decision flop, stitched into a scan chain
=======================  ============  =============================================

The new flop would not be gated, and the gated share would stay at 89.4%, of
4,223 flops. The decision has a whole cycle from the staged word and ``F0``,
and ``d[13:0]`` reaches the integrator through a 14-bit ripple and one AO22, so
no timing exception would be needed. Timing of these paths was not run.

Configuration
-------------

The ring side registers are the storage, written at ring speed, and the core
holds one active copy. There is no third copy. Each burst requests one
snapshot through a four-phase request and acknowledge, each behind a two-flop
synchronizer. The core raises the request at the advancing edge that enters
the FFT. The ring side grants it by raising the acknowledge, a flop, and from
the granting edge until it sees the request fall it holds its registers and
pending invalidates still. Ring writes taken in that time, invalidates
included, wait in a write queue of two entries. Once the request has fallen
the queue is written in order, one entry a cycle, and a write that arrives
while the queue holds an entry goes behind it. A read frame sees the register
as the newest queued write to its address would leave it.

The core takes the snapshot at the first edge at which it sees the
acknowledge, if the burst is then in FFT stages 0 to 6. It copies the
registers into its active configuration and applies the pending invalidates to
the valid bits at that edge, raises ``taken`` and drops the request two cycles
later. Otherwise it gives the attempt up at that edge and drops the request
with ``taken`` low. It decides once per attempt. When the ring side sees the
request fall it lowers the acknowledge, and if it sees ``taken`` high it
clears the pending bits that the core took. A queued invalidate written at
that edge sets its bit again, since a set wins over a clear. The core lowers
``taken`` when it sees the acknowledge fall. ``taken`` crosses through its
own two-flop synchronizer with the same one-cycle bound as the request, and
its two-cycle lead over the request is larger than the skew of the two
paths.

No input is taken and no symbol is made in the FFT, and the pipeline has
emptied over the 128 collect slots, so the skid buffer can only drain there.
The stall is therefore low from the edge that enters the FFT until stage 7,
and an attempt is given up only when the acknowledge comes after stage 7 has
begun, which takes a ring reset. The request, ``taken``, the acknowledge and
the queue sit outside the stall, so that the decision never waits for it. The
core's decision follows the acknowledge by at most four ``core_clk`` cycles,
and the ring side sees the request fall at most four ``ring_clk`` edges after
the grant, so the registers are held still for at most five edges per attempt
however long the stall lasts. Frames are four bytes, so at most two writes
are queued. Nothing that the configuration controls is in use in the window,
so a burst sees one configuration throughout and the previous burst's tail is
never affected. A burst dropped in collect never requests, and a burst that
gives its attempt up keeps the configuration it has.

A ring write or invalidate therefore takes effect from the first burst whose
snapshot is granted after the frame's last byte. An invalidate that a burst's
own snapshot applies to the burst's context, or to every context, also keeps
that burst's save from setting the valid bit, so that the next burst on the
context starts from the initial taps as well. The context store records this
at the snapshot and clears the record at the next FFT entry. It holds for an
invalidate taken before the burst's start beat as for one taken in its
collect. The grant comes at the third
or fourth ``ring_clk`` edge after the ``core_clk`` edge that enters the FFT,
depending on the phase of the two clocks, and a write whose byte 3 is taken at
the granting edge or later goes to the next snapshot.

A ring reset clears the acknowledge flop at its first register stage, two
``ring_clk`` edges before it resets the registers, the pending bits and the
write queue, and the ring side grants nothing while any stage of the reset is
asserted. The core decides within four ``core_clk`` cycles of the grant, and
the registers are reset no earlier than three ``ring_clk`` edges after it, so
the core never copies a register that is being reset. A request still high
through the reset is granted after it, and that grant can close as the next
burst enters the FFT, with the acknowledge or ``taken`` still high at the
entry edge. The entry then cannot raise the request. It leaves a raise
pending instead, which raises the request at the first edge that sees both
low, while the burst is in FFT stages 0 to 6. The handshake closes within
five ``ring_clk`` edges of the grant, far inside the 939 cycles before
stage 7, so that burst also takes one snapshot, from the reset values and any
write taken before its grant. A core reset drops the
request and ``taken``. The ring side then keeps the pending bits if it did
not see ``taken``, and they are applied again at the next snapshot, which is
harmless because a core reset leaves every context invalid.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and synchronous to their own
clocks. Each is registered at the port and distributed through two further
register stages, so it acts three cycles after the port, at both its edges.
``burst_ready`` and ``sym_valid`` are cleared from the second stage, so that
they fall after the third edge that samples ``core_rst_n`` low, one edge
before the units reset, and no beat or symbol is taken while the reset acts. After ``core_rst_n`` rises, the first beat can be taken at
the fifth edge. After ``ring_rst_n`` rises, the first ring byte that the node
takes is the one sampled at the fourth edge.

==================  ==========  =================================================
reset               minimum     clears
==================  ==========  =================================================
``core_rst_n``      16 cycles   burst control, tags, FIFO, skid buffer, valid
                                bits, active configuration, handshake
``ring_rst_n``      8 cycles    ring node, configuration registers, pending
                                invalidates, write queue, handshake
both                16 and 8    everything above, in any order
==================  ==========  =================================================

While the core reset is asserted, every register clock gate is forced open,
so that the synchronous reset reaches gated state even when the stall is set,
and every SRAM enable is held low. The SRAMs' own clock gates (release 1.2)
take that enable, so they are closed during reset, which holds no SRAM state
that the function reads. After a core reset
every context is invalid and the active configuration is the reset default
until the next snapshot. After a ring reset the configuration registers hold
their defaults. Either side alone may be reset at any time, and the
four-phase handshake then completes or restarts.

Stall and clock gating
----------------------

The stall is decoded from registers only: the input FIFO occupancy, the skid
buffer occupancy and the burst controller's state. It is set when the skid
buffer holds two symbols, or when the burst controller takes a sample and the
input FIFO is empty. It stops every pipeline register, clock gate and SRAM
enable at the next edge. The port registers, the write side of the input
FIFO, the skid buffer, the stall logic and the synchronizers are outside the
stall. The input FIFO's entries shift on a pop, which is taken at an advancing
edge, so their gates take the stall through the pop.

Registers are gated by unit and pipeline stage through ``brx_clock_gate``,
which instantiates the ASAP7 ICG and takes ``scan_en`` on its test enable.
Every ``core_clk`` pipeline gate takes the stall in its enable. The
requirement counts a flop only where its gate's enable depends on the stall,
over every flop of both clocks, so at least 85% of all flops must sit behind
such gates. The ``ring_clk`` registers cannot take the stall, because no ring
write may wait for the core, so the configuration is held only twice: once on
the ring side as the storage and once in the core as the active copy. The
share is measured on the final netlist from each gate's enable cone, back to
registers and ports, so that a term that synthesis rebuilt still counts.
On the placed netlist of run final-4 it is 89.4% of 4,222 flops, with 363
flops on ``ring_clk``.

Floorplan
---------

The block is one flat level. Data flows from west to east, so the outline is
1.6 times as wide as it is tall. Utilization is the area of the standard cells
of the placed design, with scan flops and taps and before the clock tree and
timing repair, over the core area less the macros and their halos. The target
is 53%.

=======================================  ===================
quantity                                 value
=======================================  ===================
standard cells with scan flops           6,970 um2
taps and end caps                        58 um2
free area at 53%                         13,259 um2
macros with 2 um halos                   4,846 um2
core area                                18,107 um2
core (width x height)                    170.208 x 106.380 um
core, in sites and rows                  3,152 x 394
core origin in the die                   (1.080, 1.080) um
die, with 1.08 um for the pins           172.368 x 108.540 um
die area                                 18,708.8 um2
=======================================  ===================

The macros with their halos are 2 x 37.25 x 50.80 um for the context RAMs and
2 x 20.72 x 25.60 um for the FFT RAMs. The core is a whole number of rows
(0.27 um) high and of sites (0.054 um) wide. The cell area comes from the
synthesis of the frozen RTL at N = 2. The outline was derived once from it
and is now fixed: the floorplan stage lays out exactly this core and die and
no longer sizes them from the cell area, so that a later netlist change
cannot move them. Utilization is measured against this outline in each run,
and a netlist change moves it away from 53%.

=====================  ======================================================
region                 contents
=====================  ======================================================
south-west             ``u_fft_ram0`` under ``u_fft_ram1`` against the west and
                       south edges, mirrored so that their pins face east
south, east half       ``u_context_ram1`` against the south and east edges and
                       ``u_context_ram0`` west of it, both with pins facing
                       west
north of the macros    equalizer, LMS update and the rest of the datapath,
                       a strip of 55 um over the full width
=====================  ======================================================

In front of every macro pin edge a room of 14 um stays placeable but lightly
filled (a partial blockage of 30% in global placement), for pin escape, the
hold buffers that the SRAM inputs need and the first register stage. The pin
room of ``u_context_ram1`` is the 14 um channel between the two context RAMs.
The placer puts the remaining cells by connectivity and timing, without fences.

==========  ===================================================  ==============
edge        pins                                                 layer
==========  ===================================================  ==============
west        ``burst_*``, above the FFT RAMs                      M4
east        ``sym_*``, above the context RAMs                    M4
north       ``ring_*``, east half                                M5
south       ``core_clk``, ``core_rst_n``, ``scan_*``, between    M5
            the FFT RAMs' pin room and the context RAMs'
==========  ===================================================  ==============

The pin placer chose each pin's place on its edge up to release 1.1. Since
release 1.2 the floorplan places every pin from a table frozen from release
1.1's layout (``flow/pins.tcl``, written by ``scripts/pin_table.py``), because
the placer weighs the netlist and moved 35 south pins when the SRAM clock
gates joined it.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um every 5.4 um),
M6 straps (0.288 um every 5.4 um) and M7 straps (0.544 um every 10.8 um),
which are the block's power pins. M8 and M9 belong to the top. Over each SRAM,
M5 straps every 2.7 um cross the macro's M4 supply pins. The V6 cuts between
M6 and M7 are spaced 80 nm apart, because the deck wants 45 nm between cuts
and the LEF's default array leaves 34 nm.

Speed grade at 1.1 GHz
----------------------

The block has a second grade, ``brx_1100``, whose ``core_clk`` runs at
909 ps at SS. It is built from the same RTL as the 1.0 GHz block and keeps its
function cycle for cycle: the PLL loop stays at 9 cycles, the LMS loop at 7,
and no stage is added inside a loop. It also keeps the top's floorplan, so
that you can drop it in place of the 1.0 GHz block: the same die outline, pin
positions, layers and order, and the same macro placement and orientation.
Every other limit is the 1.0 GHz block's, the port budgets included, because
they are set in nanoseconds by the neighbours' paths. The outline stays
fixed, so the grade's utilization is a result and is reported beside the
1.0 GHz block's 52.48%, not held to 53%.

================================  ===================  =====================
target                            1.0 GHz block        1.1 GHz grade
================================  ===================  =====================
``core_clk`` period at SS         1,000 ps             909 ps
``ring_clk``, shift, crossings    4 ns, 10 ns, 1.0 ns  the same
uncertainty, setup and hold       30 ps and 8 ps       the same
port budgets                      0.45, 0.50, 1.6 ns   the same
insertion and skew at SS          350 ps, 80 ps        the same
SLVT share                        at most 28%          the same
gated flops (with the stall)      at least 85%         the same
SRAM paths, setup at SS           positive             at least 25 ps
SRAM inputs, hold at FF           10 ps beyond the     the same
                                  kit's view
crossing bound                    1,000 ps             909 ps, one core cycle
================================  ===================  =====================

The SRAMs have only a typical view. The SDC derates its delays by 10%, but
the real slow access can be about 20% longer, so the grade keeps 25 ps more
setup on every path through an SRAM at SS. The derate does not scale the
SRAM's own 50 ps hold either, so the SDC gives the SRAM clock pins 18 ps of
hold uncertainty, 10 ps more than the rest, in both grades. An uncertainty
set on a pin takes the place of the clock's for setup as well, so the same
pins are given the clock's 30 ps of setup uncertainty too. The crossings are
bounded to one core cycle, so that the handshake takes the cycles it was
designed for at either period.

Budget by path class
~~~~~~~~~~~~~~~~~~~~

Release 1.0.1's routed database timed at 909 ps (run grade-1100-baseline)
misses setup at SS by up to 81.5 ps on 394 endpoints, and no endpoint misses
by more than the 91 ps that the shorter period takes. Each class that misses
closes from four sources:

- SLVT on the cells of its failing paths. An SLVT cell is 15 to 18% faster
  than its LVT twin at SS (AND3x1, XNOR2x2, BUFx4 and NAND2x1 in the kit's
  views) and has the same footprint, so a swap costs no area.
- Placement and the flow's buffering of the worst cones, since timing-driven
  placement at 909 ps weights them more, and repair splits the broadcast nets
  (the worst path loses about 80 ps in the broadcast of a delay-line entry to
  36 loads).
- Regional register copies of the derotated samples, the LMS error and the
  context word.
- Retiming without new latency: a term computed one stage early from
  registered operands, or part of a sum moved to a neighbouring stage of the
  same loop.

The flow gives the first two on its own, so they are planned for every
class. Copies and retiming change the RTL, so they are held in reserve and
are taken only for a class that the first two leave failing, from the
neighbours named in the last column. The ``sym_ready`` class is the
exception: its design (below) computes both next states from registers, which
is retiming without new latency. Each row needs its shortfall at 909 ps and a
20 ps margin, the setup margin to which the route stage repairs on
global-route parasitics.

============================  ======  =====  ====  =====  =====  ==========================
class                         held    need   SLVT  place  other  reserve
============================  ======  =====  ====  =====  =====  ==========================
S7 LMS update products        +9.5    101.5  70    35     0      copy of the aligned sample
                                                                  and error (S6 +222.4)
S8 coefficient accumulators   +35.8   75.2   60    20     0      copies of the step amount,
                                                                  one per tap and part
S6 phase error                +32.4   78.6   60    20     0      sign terms from S5
S7 loop filter                +43.9   67.1   50    20     0      gain select in S6
FFT butterfly products        +42.5   68.5   50    20     0      operand copies
S5 adder trees                +55.8   55.2   40    20     0      copies of the products
S4 tap products               +62.0   49.0   35    15     0      delay-line copies
S1 derotation products        +79.4   31.6   25    10     0      copy of the FIFO head
FFT peak gate enable          +86.9   24.1   20    10     0      copy of the candidate
context staging register      +89.6   21.4   15    10     0      copy of the context index
``sym_ready``                 +70.2   40.8   0     0      100    none needed
stall to gate enables         +137.3  0      0     0      0      tree below the root
SRAM paths                    +225.7  0      0     0      0      none needed
============================  ======  =====  ====  =====  =====  ==========================

"Held" is the worst slack of the class at 1.0 GHz, which is its slack at 909
ps plus 91 ps, and "need" is what the class lacks of a 20 ps margin at 909 ps.
The SLVT figure of each class is a planned share and stays under 17% of the
LVT gate delay on its worst path, which is 85 to 133 ps for the failing
classes. "Other" for ``sym_ready`` is the output stage's redesign, which
takes about 100 ps of the 331 ps that 1.0.1's path takes between the port and
the registers, against 312 ps available at 909 ps.

A reserve is taken only where the first two sources leave the class
failing, and it is costed against the stage that receives the work, not
against the loop. S4 keeps 1 ps of its own budget, so it cannot take an adder
level from S5. The coefficient accumulators fail on the broadcast of the four
step amount registers (77 loads each), not on the accumulator's own loop
(+144.1 ps), so their reserve is copies of the step amount.

The sources have ceilings. At 909 ps, 12,658 cells sit on failing paths at
SS, 11,263 of them LVT. The SLVT cap of 28% of about 58,000 cells, less
1.0.1's 2,895 SLVT cells, leaves about 13,300, so every LVT cell on a failing
path can be swapped within the cap. Buffers, upsized cells and copies take
area inside the fixed outline: 1.0.1's cells take 7,547.8 um2 of the 13,261
um2 that the core leaves beside the macros and their halos (56.9%), and the
grade is planned to add at most 600 um2 (61.4%), so that routing keeps
1.0.1's margins. Retiming is bounded by each loop's summed stage slack at 909
ps, +537.2 ps over the 9 stages of the PLL loop and +452.1 ps over the 6
registers of the LMS update loop.

Output stage
~~~~~~~~~~~~

``sym_ready`` is the one streaming input that passes through logic.
``ring_in_data`` and ``ring_in_frame`` also reach logic before a register (the
frame decode, the write enable and data, the configuration registers' clock
gate enables and the read byte select) on the 4 ns ``ring_clk``, and
``scan_en`` goes to the test enable of every clock gate. ``sym_ready`` reaches
123 endpoints (``sym_valid``, the skid count, the offered symbol and both skid
entries) and arrives 500 ps after the mean clock arrival, so it had 331 ps
and four to six cells through ``offer_free`` in 1.0.1. The output stage now
computes both next states of each of these registers from registers and the
slot arriving from S6, one for a symbol taken (or none offered) and one for a
symbol held, and ``sym_ready`` selects between them through
``brx_ready_select``, one 2:1 select in front of each register. Synthesis maps
each select as a module of its own, so ``sym_ready`` stays the last input of
the cone, and the flow gives the port its own buffer tree. The selects are
also the whole hold path from the port, whose minimum input delay is 0, and
sign-off times that hold at FF on both grades. ``u_output`` is
placed against the east pins by timing-driven placement. The stage of release
1.2 is proven equal to the previous one register for register
(``scripts/output_equivalence``). Release 1.2.1 also clears ``sym_valid`` from
the core reset's second stage, which the proof does not cover.

Stall
~~~~~

The stall keeps its one decode from registers and its one root buffer,
because a registered copy is a second stall stage and a decode copy would need
copies of the FIFO and skid counts. Its margin comes from the tree below the
root. The budget from a decode register to a clock gate's enable is

    909 ps - 60 ps - 30 ps - 94 ps = 725 ps,

where the gates are clocked about 60 ps ahead of the flops, 30 ps is the setup
uncertainty and 94 ps is the ICG enable setup at SS with the 150 ps slew that
the tree gives it. At the gates' 20 ps clock slew the kit's view puts that
setup between 78 and 95 ps for any enable slew, so no slew brings it near
50 ps, and a budget of 770 ps would be 45 ps short. The worst stall path of 1.0.1 takes 679 ps, so
it has 46 ps at 909 ps.
Power and area recovery
-----------------------

Release 1.2 takes power and area out of both grades without changing the
function, the outline, the pins or any limit. It stays cycle exact to release
1.1 under the locked testbench, with the PLL loop at 9 cycles and the LMS loop
at 7, and keeps each grade's die, pin positions, layers, pin order and macro
placement, so that it drops in where release 1.1 stood. No period, margin or
uncertainty is given away: the SRAM clock pins keep 18 ps of hold uncertainty
and 30 ps of setup uncertainty, the route stage repairs to its 20 ps setup
margin, and the flow's hold margins stay as they are. Every figure below is at TT on the sign-off workload, whose
mix and power are measured in run power-baseline, and every SRAM figure is an
estimate from the kit's abstract SRAM view. That view charges the clock edge
whatever ``ce_in`` is, and the SRAM clock gates' whole saving rests on it: a
macro whose clock energy followed ``ce_in`` would gain nothing from them, and
the block would then stay near 41.6 mW against the aim.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of release 1.1's 41.62 mW at 1.0 GHz (45.15 mW in the grade), 12.00 mW is the
limits' fixed SRAM power and 10.76 mW (11.82 mW) is the SRAM clock pins. The
kit's SRAM view charges 1.345 pJ on each clock edge with no condition on
``ce_in``, and the four clock pins hang on leaf nets without a gate, so they
draw that power in every cycle. The FFT RAMs are enabled in 33.93% and 30.11%
of the workload's cycles and the context RAMs in 0.06%. The datapath's logic
and registers take 14.87 mW (17.07 mW), the clock tree and gates 3.47 mW
(3.73 mW), and the standard cells leak 0.09 mW (0.14 mW), 57% of it in the
grade's SLVT cells.

Sources
~~~~~~~

Each source is costed from the baseline, with the ceiling that the limits and
margins leave it. A source that is dropped says why.

SRAM clock gates
  Each SRAM wrapper puts a ``brx_clock_gate`` in front of its macro's clock,
  enabled by the wrapper's own ``enable`` (the macro's ``ce_in``) and by
  ``scan_en`` on the test enable, like every other gate. The bench's model of
  the macro ignores an edge while ``ce_in`` is low and holds ``rd_out``, and
  the kit ships no behavioural model, so the gate rests on that behaviour,
  which a compiled SRAM also has. ``ce_in`` stays connected, so the function
  is unchanged, and the locked bench judges it. A macro then draws
  its clock energy only in enabled cycles, which saves
  2 x 1.345 pJ x f x (1 - share) a macro, 9.03 mW at 1.0 GHz and 9.93 mW in
  the grade, less the four gates' own power (about 0.02 mW). In the payload
  window, where no SRAM is enabled, it saves the whole 10.76 mW (11.82 mW).
  The macro stays the same SRAM, so the limits' fixed 12 mW stays.

  The enable is the stall-qualified SRAM enable, so it is costed against the
  stall budget from a decode register's clock pin to a gate's enable, 816 ps
  at 1.0 GHz and 725 ps at 909 ps. On a trial of the 1.0 GHz block after the
  clock tree stage (placement parasitics), the worst such path took 546 ps,
  which leaves about 270 ps and 179 ps. The routed figures of both grades are
  measured in the release. The gate is clocked like every other gate,
  and the macro's clock pin then trails it by the gate's delay, as the gated
  flops do, so the insertion and the skew over flops, gates and SRAM pins take
  no new extreme. The cost is the SRAM input hold: in release 1.1 the macro
  pins sat on leaf nets, a gate delay ahead of the flops that launch into them,
  and that lead covered part of the macros' 50 ps hold. With the gate it is
  gone, and the trial's clock tree stage inserted 2,111 hold buffers against
  1,581, about 530 more (about 40 um2 and 0.06 mW). Hanging the gate a level
  higher in the tree would keep the lead, but would put its clock pin about
  30 ps ahead of the other gates', against a grade skew of 76.4 ps of 80, so
  the hold buffers are taken instead. The leaf nets also stop driving the
  four 25 fF clock pins in every cycle, about 0.04 mW that the sums below
  leave out.

Threshold recovery
  After the ECO stage's repairs, each SLVT cell goes back to its LVT twin
  where every path through it keeps the route stage's 20 ps setup margin at SS
  (``flow/vt_recovery.tcl``). The twins have the same footprint and the same
  pin shapes in the kit's LEF, so the cell stays in place and its wires stand,
  and an LVT data cell is slower, so hold at FF can only gain. The cells of
  both clock trees keep their flavor, because a slower clock buffer moves its
  branch and the hold of every path into it (the grade's tree has six SLVT
  BUFx24), and the stage stops if the worst hold after recovery falls under
  both its value before and the ECO's hold margin. Swaps are judged in
  batches from the most slack down, and a swapped cell whose paths fell under
  the margin goes back. Run on release 1.1's databases (on the flow's own
  extraction), it returned 2,387 of the 1.0 GHz block's 2,650 SLVT cells and
  5,165 of the grade's 7,746, in 4 and 9 minutes. The 1.0 GHz block's worst
  setup at SS fell from +27.2 to +20.0 ps, the grade's stayed at +18.3 ps
  (its worst paths keep their SLVT cells), and hold at FF did not move. The
  SLVT share falls to about 0.5% and 4.3%. At TT an SLVT cell of the
  1.0 GHz block leaks 9.3 nW on average and an LVT cell 1.2 nW, so leakage
  falls by about 0.02 mW at TT and 0.12 mW at SS, the corner that leaks most
  (grade 0.06 and 0.28 mW). The area does not change.

Downsizing on paths with slack
  Dropped for this release. Resizing changes a cell's footprint, so it needs
  legalization and an incremental route of every touched net on the routed
  database, and the cells that it could shrink are mostly the placement
  buffers (1.40 mW and 2.13 mW in all, most of it the switching of their
  loads, which downsizing does not remove). The SRAM gates meet the aim
  without it.

Hold buffers at their cause
  Of release 1.1's 4,589 hold buffers (grade 4,576), only 1,171 (934) sat in
  chains whose endpoints would fail at sign-off without them. The rest answer
  the clock tree and route stages' margins of 10 and 20 ps, which cover the
  error of placement and global-route parasitics against extraction (up to
  10 ps of hold at FF), and the route stage repairs again on each new global
  route that it draws. How many of them a layout gets follows its estimates
  and its route rounds, not what its extraction needs. The margins stay, and
  the ECO stage takes out, on the extracted layout, every hold buffer whose
  paths keep 15 ps of hold at SS and FF without it
  (``flow/hold_recovery.tcl``). The 15 ps covers sign-off reading the worst
  hold at FF up to 4.4 ps under the flow's extraction, and the 4 to 6 ps by
  which flat timing at a top can read hold inside a block worse than the
  block alone. The buffers on a port's path stay, so that the views' port
  timing keeps its buffers, and so do those whose driver has less than 30 ps
  of setup at SS: the route stage's 20 ps margin, and 10 ps for the loads and
  the routed wire that the driver takes over. A buffer is taken out, not
  moved: its loads join its driver's net, no other cell moves, and only the
  merged nets are routed again. The classes that fail without buffers are
  costed at their cause:

  - SRAM inputs (121 endpoints, 873 buffers): the macros' flat 50 ps hold and
    the 18 ps uncertainty, against a 35 ps path from the context-store stage
    flops. Both are the kit's and the plan's, so the class stays, and it grows
    with the SRAM gates (above).
  - Scan inputs (137 endpoints, 3,672 buffers): the QN-to-SI hop of about
    10 ps between chain neighbours, and for the worst twelve 10 to 30 ps of
    skew between their branches. Ordering each chain within its clock
    branches would remove the skew part, but it changes the chains that the
    hand-off views describe and the stitch by location that keeps them short,
    so it is dropped for this release.
  - Port registers (57 endpoints, 485 buffers): the burst inputs' minimum
    delay of 0 counts from the mean clock arrival, while the port registers
    are clocked about 30 ps later. Clocking their gates earlier would take
    the skew limit's margin, so the class stays.

Clock power
  The tree is 105 BUFx24 (2.11 mW, 1.56 mW of it on level 4) and 293 gates
  and copies (1.36 mW). A finer gate pays only where an enable is low for
  most of the workload. The gates that are open most of the time (99.75% and
  63.6%) are open in every training and payload cycle, where their registers
  load, and the rarely open ones (the FFT control, the context store, the
  configuration) are already gated at 0.04 to 0.25%. A finer gate would need
  an enable that knows which registers the function still reads, which is an
  RTL change with its own proof, and is dropped for this release. Smaller tree
  buffers or fewer levels trade insertion and skew, and the grade has 3.6 ps
  of skew left, so they are dropped too. The grade's own skew is aimed at
  75 ps or less, 1.4 ps under release 1.1's 76.4 ps, but nothing above is
  designed for it. The tree is built as in release 1.1, so the figure is
  reported and listed where it misses.

Repeatable builds
  The clock tree stage no longer mirrors cells after its last legalization
  (``optimize_mirroring``). Two builds of release 1.1's 1.0 GHz block from the
  same placed database at the same thread count mirrored one hold buffer
  differently there (run repeat-1000). Mirroring only shortens a few wires of
  the cells that the stage moved, so its cost was not measured apart. The
  trial figures above were made with it still in place.

Targets
~~~~~~~

Each target is release 1.1's figure plus the planned sources. Cells, area and
utilization grow by the four gates and the hold buffers that the SRAM inputs
need.

=================  =========  =========  ========  =========  =========  ========
figure             1.0 GHz    planned    bound     grade      planned    bound
=================  =========  =========  ========  =========  =========  ========
total power at TT  41.62 mW   32.7 mW    33.30 mW  45.15 mW   35.2 mW    36.12 mW
payload window     48.40 mW   37.7 mW              52.93 mW   41.1 mW
leakage at TT      0.604 mW   0.585 mW             0.656 mW   0.600 mW
leakage at FF      0.566 mW   0.554 mW             0.600 mW   0.570 mW
cells at sign-off  58,162     58,700               60,116     60,650
cell area          7,577 um2  7,620 um2            7,748 um2  7,791 um2
hold buffers       4,589      5,120                4,576      5,110
SLVT share         4.6%       0.5%       28%       12.9%      4.3%       28%
own skew at SS     72.6 ps               80 ps     76.4 ps    75 ps      80 ps
=================  =========  =========  ========  =========  =========  ========

The power targets are these sums, in mW at TT:

=================================  =======  =======  =======  =======
source                             1.0 GHz  payload  grade    payload
=================================  =======  =======  =======  =======
release 1.1                        41.62    48.40    45.15    52.93
SRAM clock gates, SRAM clock pins  -9.03    -10.76   -9.93    -11.82
SRAM clock gates, the gates        +0.02    +0.02    +0.02    +0.02
hold buffers for the SRAM inputs   +0.06    +0.06    +0.06    +0.06
threshold recovery, leakage        -0.02    -0.02    -0.06    -0.06
planned                            32.65    37.70    35.24    41.13
=================================  =======  =======  =======  =======

The standard cells alone (logic, registers, clock network and their
leakage) take 18.34 mW at 1.0 GHz and 20.80 mW in the grade. They are
planned at 18.40 and 20.82 mW (the gates and hold buffers, less the
recovered leakage), which the SRAM view does not touch.

The aim of 20% less total power is 33.30 mW at 1.0 GHz and 36.12 mW in the
grade, an estimate on the SRAM view. The SRAM gates less their hold buffers give 21.5% and 21.8%, so the aim
holds with 0.65 and 0.88 mW to spare if nothing else gives anything. A
power figure that misses its target after three well-founded attempts is
listed with its best figure and its cause, and no limit is traded for it.
