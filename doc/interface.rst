Interface
=========

The engine has two streaming ports on ``core_clk``, the burst input and the
symbol output, and a configuration ring on ``ring_clk``. Every output comes
from a register, and every input goes to a register at the port, except these,
which also reach logic before any register:

* ``sym_ready``, which selects the next state of the output skid buffer
* ``ring_in_data`` and ``ring_in_frame``, which reach the frame decode, the
  register write enable and data, the configuration registers' clock gate
  enables and the read byte select
* ``scan_en``, which goes to the test enable of every clock gate

Ports
-----

==========================  ===  =====  ========  ==========================================
port                        dir  bits   clock     meaning
==========================  ===  =====  ========  ==========================================
``core_clk``                in   1      -         core clock, 1.0 GHz
``core_rst_n``              in   1      core      synchronous reset, active low
``burst_valid``             in   1      core      beat offered
``burst_ready``             out  1      core      beat can be taken
``burst_start``             in   1      core      first beat of a burst
``burst_end``               in   1      core      last beat of a burst
``burst_context``           in   6      core      ONU context, read on the start beat
``burst_x0_i``, ``_q``      in   6+6    core      X polarization, earlier sample
``burst_x1_i``, ``_q``      in   6+6    core      X polarization, later sample
``burst_y0_i``, ``_q``      in   6+6    core      Y polarization, earlier sample
``burst_y1_i``, ``_q``      in   6+6    core      Y polarization, later sample
``sym_valid``               out  1      core      symbol offered
``sym_ready``               in   1      core      symbol can be taken
``sym_x_i``, ``sym_x_q``    out  8+8    core      X soft symbol
``sym_y_i``, ``sym_y_q``    out  8+8    core      Y soft symbol
``sym_first``               out  1      core      first payload symbol of a burst
``sym_last``                out  1      core      last payload symbol of a burst
``sym_context``             out  6      core      ONU context of the burst
``ring_clk``                in   1      -         ring clock, 250 MHz
``ring_rst_n``              in   1      ring      synchronous reset, active low
``ring_in_data``            in   8      ring      ring byte from the previous node
``ring_in_frame``           in   1      ring      byte belongs to a frame
``ring_out_data``           out  8      ring      ring byte to the next node
``ring_out_frame``          out  1      ring      byte belongs to a frame
``ring_node_id``            in   4      static    this node's address on the ring
``scan_en``                 in   1      -         scan shift enable, 0 in function
``scan_in``                 in   16     -         scan chain inputs
``scan_out``                out  16     -         scan chain outputs
==========================  ===  =====  ========  ==========================================

Burst input
-----------

A beat is taken at an edge of ``core_clk`` where ``burst_valid`` and
``burst_ready`` are both high. ``burst_valid`` may fall at any edge, also while
a beat is offered and not yet taken, and only a beat that is taken counts.
Gaps between beats, in any phase of a burst, do not change the result.

``burst_ready`` is a register, decided one cycle ahead from the burst phase and
the FIFO. It is high in idle, collect, training and payload, and from three
load slots before training, while the four-entry input FIFO has room for one
more beat besides the one that the present ``burst_ready`` may still let in.
It is low while the engine holds the input, whatever the FIFO holds, so that
no beat is banked:

* from the taking of beat 127 until three load slots before training. At full
  rate the input waits 1,092 or 1,093 cycles between beats 127 and 128.
* for nine cycles through the drain and the save, which begin two or three
  cycles after a burst's last beat is taken.

In collect it lets no beat beyond beat 127 in. With beats 0 to 126 taken and
none offered, it is therefore low every other cycle while beat 127 is awaited.

``burst_ready`` falls after the third edge that samples ``core_rst_n`` low, so that no beat is taken while
the core reset acts, and the first beat after a core reset can be taken at the
fifth edge after ``core_rst_n`` rises.

Symbol output
-------------

A symbol is taken at an edge where ``sym_valid`` and ``sym_ready`` are both
high. ``sym_ready`` may fall at any time. The output skid buffer then holds up
to two symbols, and the pipeline stops one cycle later. No symbol is lost or
repeated, and the symbols are exactly those of an unstalled run. While
``sym_valid`` is low, ``sym_x_*``, ``sym_y_*``, ``sym_first``, ``sym_last`` and
``sym_context`` hold the last symbol that was offered. An offered symbol stays
on ``sym_*``, with ``sym_valid`` high, until it is taken or a core reset lowers
``sym_valid``. With ``sym_ready`` held high, one symbol is offered every cycle
of the payload that has an input beat.

``sym_valid`` falls after the third edge that samples ``core_rst_n`` low, so
that no symbol is taken while the core reset acts. The other ``sym_*`` outputs
read zero after the fourth edge, until the first symbol after the reset.
Between the third and the fourth edge they can already show the next symbol
from the skid buffer, with ``sym_valid`` low.

Configuration ring
------------------

The ring carries bytes, each with a frame bit. The node forwards every byte
and frame bit to its output with one ``ring_clk`` cycle of latency. A frame is
four consecutive bytes with ``ring_in_frame`` high. Frames may follow each
other with no gap, in which case the bytes are counted in fours from the first
byte after ``ring_in_frame`` was low.

=====  ======================================================
byte   contents
=====  ======================================================
0      node (bits 7:4), write (bit 0; 1 write, 0 read)
1      register address
2      data bits 15:8
3      data bits 7:0
=====  ======================================================

A write frame whose node field equals ``ring_node_id`` writes the register at
the edge that takes byte 3. A read frame for this node is forwarded with bytes
2 and 3 replaced by the register's value. Frames for other nodes pass
unchanged. Bits 3:1 of byte 0 are ignored.

The ring reset acts three ``ring_clk`` edges after the port at both its edges,
and the node takes no frame while it acts. ``ring_out_data`` and
``ring_out_frame`` are low after the fourth edge that samples ``ring_rst_n``
low, so the byte sampled at the third is still forwarded. They stay low until
the fourth edge after ``ring_rst_n`` rises, which forwards the byte that it
samples. That byte is the first that the node takes.

Registers
---------

Every register is 16 bits wide. Unused bits read as zero and are ignored on a
write. An address that is not listed reads as zero and ignores writes.

=============  ==========================  ===========  ===========================
address        name                        reset        fields
=============  ==========================  ===========  ===========================
0x01           ``PLL_PREAMBLE``            0x0001       kp 2:0, ki 6:4
0x02           ``PLL_PAYLOAD``             0x0001       kp 2:0, ki 6:4
0x03           ``STEP_PREAMBLE``           0x0006       mu 3:0 (1 to 15)
0x04           ``STEP_PAYLOAD``            0x0009       mu 3:0 (1 to 15)
0x05           ``SEARCH_WINDOW``           0x0018       window 7:0 (bins, 0 to 128)
0x06           ``INVALIDATE``              write only   context 5:0, all 8
0x20 + 2i      ``TAP_I`` of tap ``i``      see below    12-bit value 11:0
0x21 + 2i      ``TAP_Q`` of tap ``i``      see below    12-bit value 11:0
=============  ==========================  ===========  ===========================

Tap ``i = f N + n`` is tap ``n`` of FIR ``f`` (0 ``hxx``, 1 ``hxy``, 2 ``hyx``,
3 ``hyy``), ``i`` from 0 to ``4N - 1``. The reset value is 1024 for ``TAP_I``
of tap 1 of ``hxx`` and of ``hyy``, and 0 for every other tap. Tap values are
read back sign-extended to 16 bits. A write of 0 to a ``mu`` field stores 1.

A write to ``INVALIDATE`` sets the pending bit of one context, or of every
context when bit 8 is set. It reads as zero.

Transfer between clocks
-----------------------

The ring side registers are the storage, and the core keeps one active copy
of them for the burst in progress. Each burst that enters the FFT requests one
snapshot through a four-phase request and acknowledge, each behind a two-flop
synchronizer. The core raises the request at the ``core_clk`` edge that enters
the FFT, which is the edge that pops beat 127 from the input FIFO, at the
earliest the second edge after the edge that takes it. The ring side grants it by raising the acknowledge at the third or
fourth ``ring_clk`` edge after that edge, depending on the phase of the two
clocks.

From the granting edge until the ring side sees the request fall, it holds the
registers and the pending invalidates still. The core copies the registers
into its active configuration and applies the pending invalidates to the valid
bits at the first edge at which it sees the acknowledge, provided that the
burst is still in FFT stages 0 to 6. It raises ``taken`` there and drops the
request two cycles later. The ring side then lowers the acknowledge and clears
the pending bits that the core took. The registers are held for at most five
``ring_clk`` edges per burst, however long ``sym_ready`` stays low, because the
stall is always low in the FFT.

Ring writes and invalidates taken while the registers are held wait in a
write queue of two entries. The queue is written in order, one entry a cycle,
once the request has fallen, and a later write goes behind any entry that is
still queued. A read frame returns the register as the newest queued write to
its address would leave it, so you never read back a stale value.

A burst that is dropped in collect never requests a snapshot, and its writes
and invalidates go with the next burst's. If the acknowledge comes after FFT
stage 7 has begun, which only a ring reset can cause, the core gives the
attempt up and the burst keeps the configuration it has. The pending
invalidates then stay pending for the next snapshot.
If a burst enters the FFT while the acknowledge of an earlier attempt is
still high, which also only a ring reset can cause, the core raises the
request at the first edge at which it sees the acknowledge low, and the grant
follows as it does after an entry.

Where requests meet
-------------------

=====================================================  ==============================================
requests                                               outcome
=====================================================  ==============================================
a save and a read of the same context                  cannot meet: the next burst's collect starts
                                                       after the save, and the read follows collect
an invalidate and a save of the same context           the invalidate wins, whatever phase it
                                                       arrived in. One taken after the grant of the
                                                       burst's snapshot is applied to the valid
                                                       bits at the next snapshot, after the save.
                                                       One that the burst's own snapshot applies,
                                                       whether taken in its collect or before its
                                                       start beat, makes the burst load the
                                                       initial taps, and its save then leaves the
                                                       context invalid. An invalidate of every
                                                       context does the same to any burst
a ring write and the configuration snapshot            the write is in the snapshot only if its
                                                       byte 3 was taken before the granting edge,
                                                       the third or fourth ``ring_clk`` edge after
                                                       the ``core_clk`` edge that enters the FFT
a ring write or invalidate while the registers         queued for the next snapshot, and a read of
are held                                               its register returns the queued value
an invalidate and the release of the registers,        the pending bit stays set and goes with the
same cycle                                             next snapshot
two writes to one register                             the later wins, also when both are queued
a core reset in mid-transfer                           the core drops the request and ``taken``. If
                                                       the ring side did not see ``taken``, it keeps
                                                       the pending invalidates and the next snapshot
                                                       applies them again, which is harmless because
                                                       the core reset left every context invalid
a ring reset in mid-transfer                           the acknowledge is cleared two ``ring_clk``
                                                       edges before the registers reset, so the core
                                                       has decided by then. The queued writes are
                                                       discarded with the registers and the pending
                                                       bits, and a request still high is granted
                                                       after the reset, from the reset values. A
                                                       burst that enters the FFT while that grant
                                                       closes requests once the acknowledge has
                                                       fallen, and takes the reset values with any
                                                       write taken before its own grant
a core reset in mid-burst                              the burst is lost, with no save; the symbols
                                                       already taken stand
a ring reset in mid-burst                              the burst keeps the configuration it has
scan shift                                             leaves every register in an unknown state, so
                                                       you must assert both resets after it
=====================================================  ==============================================

Timing
------

Port budgets count from the mean arrival of the clock at the port registers.

============  ========  =========  ===========
ports         input     output     clock
============  ========  =========  ===========
``burst_*``   0.45 ns   0.45 ns    ``core_clk``
``sym_*``     0.50 ns   0.50 ns    ``core_clk``
``ring_*``    1.6 ns    1.6 ns     ``ring_clk``
others        0.50 ns   0.50 ns    ``core_clk``
============  ========  =========  ===========

In scan shift both clocks run at 100 MHz and every port has 3.0 ns. The
driver of every input is ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
