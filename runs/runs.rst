Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
slack in ``func`` at SS at the last stage with a timing report, with ideal
clocks before the tree and global route parasitics after it. Hold is at FF.
Area is the standard-cell area with taps after placement. A dash is a figure
the run did not reach. The DRC count is the detailed router's. For final-3,
WNS and hold are sign-off's, on the extracted layout after the ECO stage. For final-4 they are sign-off's on the final stage's layout, since its ECO
stage did not end clean. For final-5, the releases and the runs of the 1.1
GHz grade they are sign-off's on the ECO stage's layout. The grade's rows are
at 909 ps. Grade-1100-baseline timed release 1.0.1's layout at 909 ps and built
nothing, and grade-1100-0 stopped at global route, where its figures are the
route stage's after the second round of repair. Release 1.2.3-3 and -4 give
the 1.0 GHz block's figures on the ECO stage's own extraction, and
hold-trials timed release 1.2.2's final-stage database of the 1.0 GHz block
with the hold buffer recovery and no route. Release 1.2.4-1 brx stopped in
its ECO stage, whose incremental route left 365 violations, and release
1.2.4 grade is that build's grade.

=====================  ==============  ======  =======  =======  ========  ===  ========  ====================================
run                    stage reached   WNS ps  TNS ps   hold ps  overflow  DRC  area um2  record
=====================  ==============  ======  =======  =======  ========  ===  ========  ====================================
synth-n3               synthesis       -       -        -        -         -    9,774     `Sizing <sizing.rst>`_
place-n2-ripple        placement       -140    -        -        -         -    -         `Sizing <sizing.rst>`_
place-n2               placement       -3.5    -16.0    -        -         -    7,030     `Placement <place_n2.rst>`_
final-1                detailed route  -9.5    -69.8    +13.7    0         0    7,052     `Back end <backend_freeze.rst>`_
final-2                GDS             +2.9    0        +9.1     0         0    7,052     `Back end <backend_freeze.rst>`_
final-3                sign-off        +10.4   0        +4.3     0         0    7,052     `Final-3 <final_3.rst>`_
final-4                final stage     -0.3    -0.3     +3.7     0         0    6,977     `Final-4 <final_4.rst>`_
final-5                sign-off        +16.5   0        +10.4    0         0    6,977     `Final-5 <final_5.rst>`_
release 1.0            sign-off        +9.5    0        +6.7     0         0    6,977     `Release 1.0 <release_1_0.rst>`_
release 1.0.1          sign-off        +9.5    0        +6.6     0         0    6,977     `Release 1.0.1 <release_1_0_1.rst>`_
grade-1100-baseline    timing only     -81.5   -12,150  +6.6     -         -    -         `Grade baseline <grade_1100_baseline.rst>`_
grade-1100-0           global route    +6.6    0        +11.5    0         -    7,133     `Grade closure <grade_1100_closure.rst>`_
grade-1100-1           sign-off        +18.5   0        +9.9     0         0    7,150     `Grade closure <grade_1100_closure.rst>`_
brx-1000-1             sign-off        +25.5   0        +8.4     0         0    7,004     `Grade closure <grade_1100_closure.rst>`_
release 1.1, brx       sign-off        +27.2   0        +8.2     0         0    7,004     `Release 1.1 <release_1_1.rst>`_
release 1.1, grade     sign-off        +18.3   0        +9.9     0         0    7,150     `Release 1.1 <release_1_1.rst>`_
power-baseline         power only      +27.2   0        +8.2     -         -    7,004     `Power baseline <power_baseline.rst>`_
repeat-1000            ECO stage       -       -        -        0         -    -         `Repeat study <repeat_1000.rst>`_
release 1.2-1          sign-off        -       -        -        0         -    -         `Release 1.2 <release_1_2.rst>`_
release 1.2-2 brx      sign-off        +19.9   0        +10.9    0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2-2 grade    sign-off        +19.4   0        +10.4    0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2-3 brx      sign-off        +20.2   0        +9.8     0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2-3 grade    ECO stage       -       -        -        0         31   -         `Release 1.2 <release_1_2.rst>`_
release 1.2-4 brx      sign-off        +20.2   0        +9.8     0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2-4 grade    sign-off        +14.2   0        +4.9     0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2, brx       sign-off        +18.2   0        +7.9     0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2, grade     sign-off        +19.9   0        +5.4     0         0    -         `Release 1.2 <release_1_2.rst>`_
release 1.2.1 brx      sign-off        +12.5   0        +1.1     0         0    -         `Release 1.2.1 <release_1_2_1.rst>`_
release 1.2.1 grade    sign-off        +13.2   0        +8.5     0         0    -         `Release 1.2.1 <release_1_2_1.rst>`_
release 1.2.2 brx      sign-off        +16.2   0        +8.4     0         0    -         `Release 1.2.2 <release_1_2_2.rst>`_
release 1.2.2 grade    sign-off        +17.6   0        +9.4     0         0    -         `Release 1.2.2 <release_1_2_2.rst>`_
hold-trials            timing only     +15.8   0        +7.2     -         -    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3-1 brx    sign-off        +15.7   0        +8.4     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3-1 grade  sign-off        +16.6   0        +9.3     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3-2        ECO stage       -       -        -        -         -    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3-3        ECO stage       +15.7   0        +7.2     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3-4        ECO stage       +16.6   0        +7.2     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3 brx      sign-off        +15.7   0        +8.4     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.3 grade    sign-off        +16.6   0        +9.3     0         0    -         `Release 1.2.3 <release_1_2_3.rst>`_
release 1.2.4-1 brx    ECO stage       -       -        -        0         365  -         `Release 1.2.4 <release_1_2_4.rst>`_
release 1.2.4 brx      sign-off        +15.1   0        +8.0     0         0    -         `Release 1.2.4 <release_1_2_4.rst>`_
release 1.2.4 grade    sign-off        +13.0   0        +6.8     0         0    -         `Release 1.2.4 <release_1_2_4.rst>`_
=====================  ==============  ======  =======  =======  ========  ===  ========  ====================================
