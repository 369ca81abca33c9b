Genil-PSYNC panel phase synchronizer
====================================

A satcom gateway carries up to 16 antenna panels, each run by its own
controller chip. The panels have to stay phase-coherent without an optical
clock, so each panel measures a common reference tone on each of its
elements and corrects its beam weights from that measurement. psync is the
block of the controller chip that does this. It correlates each element's
samples against an on-chip copy of the tone, turns each correlation into a
phase, runs a second-order loop per element, and rotates the panel's nominal
beam weights by the loop's residual phase before streaming them out, one
weight per core cycle. A 48-bit sample counter and a two-way exchange with
the neighbouring panel give the host the link delay and the time offset
between the two panels. The host reaches configuration, loop state, weights
and a per-element phase history over AXI4-Lite.

psync is one flat block (top module ``psync``) in IHP SG13G2 with eight
SRAM macros, four functional clocks and full scan. It comes in two grades,
with the core clock at 117.5 MHz or at 125 MHz, and both are signed off on
one layout (section Release 1.4). The number of elements N
(parameter ``ELEMENTS``, 16 to 32) sets its size. Each element gets 100/N
MS/s of the 100 MS/s sample stream, and the history ring holds
floor(2048/N) epochs. N is fixed at the first synthesis, as the value that
comes nearest the planned 32,000 cells, and the outline is sized after
that. The first synthesis gave 28,823 cells at N = 16 and 30,144 at
N = 32, about 88 cells per element, so N is 32, with 64 epochs of history.
The dump-order example below uses N = 24, the value first planned, where S
is 11.

What the ports and registers do, and the order of events where requests
meet, is specified in the interface document. The views and boundary rules
that chip integration needs are in the integration notes.


Units and data flow
-------------------

Samples arrive interleaved, one element per valid ``smp_clk`` cycle, with
``tone_first`` marking element 0. They flow through five units.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Contents
   * - correlator
     - smp
     - 32-bit NCO, sine and cosine tables in logic, complex mixer, 2N
       accumulators of 40 bits in a clock-gated bank of flops, dump scheduler,
       record writer with epoch admission (``psync_correlator``)
   * - record FIFO
     - smp, core
     - two 2-port 256x32 SRAMs (``u_rec_i``, ``u_rec_q``), Gray pointers
       and a reset handshake between the two sides (``psync_record_fifo``)
   * - estimator
     - core
     - normalisation, vectoring CORDIC, loop filter with a read-modify-write
       of ``u_loop``, history writer into ``u_hist0`` to ``u_hist3``, host
       windows on loop state and history (``psync_estimator``)
   * - weight rotation
     - core
     - ``u_wgt`` burst reads, an 18-word line buffer, rotation CORDIC, gain
       compensation, output port register, host weight window with its
       posted write buffer, active weight set (``psync_weights``)
   * - timestamp and link
     - smp, lrx
     - 48-bit sample counter, transmit framer, receive deframer, strobe
       synchronizer for T4, delay and offset arithmetic (``psync_link``)
   * - host interface
     - ctl, core, smp
     - AXI4-Lite slave, registers, interrupt, window bridge into the core,
       configuration and status handshakes with smp (``psync_host``,
       ``psync_smp_bridge``)

The correlator integrates each element over an epoch of L samples (L a
power of two from 16 to 65,536, set by ``CTRL.epoch_code``) and writes one
record per element per epoch into the record FIFO. The core side takes a
record at a time. The estimator measures the record's phase, advances that
element's loop and writes one history word, and 10 cycles after the take it
hands the residual angle to the weight rotation. Meanwhile the weight unit
has already read the element's 8 nominal weights (one per beam) from
``u_wgt``, so it rotates them as soon as the angle arrives and streams them
on the weight port with ``wgt_last`` on beam 7.

A record is taken only when the weight unit can read all 8 of its weights
in one burst and hold them whatever ``wgt_ready`` does (``rot_can_accept``),
and at least 8 cycles after the previous take, or 9 after a record of the
same element (section Weight throughput). A stalled weight port therefore
stops the core side between records, never inside one, and leaves ``u_wgt``
idle for the host. Records wait in the FIFO meanwhile. When the
FIFO cannot take a whole epoch, the correlator drops the epoch and counts
it, and the records of the next admitted epoch carry the number of epochs
since the previous one, so the loops catch up.


Staggered dumps
---------------

If all elements were dumped at the same point of the epoch, N records
would reach the core within N sample cycles while each needs 8 output
cycles. We therefore stagger the dumps. A slot counter c runs over the N·L
counted samples of an epoch (c = round·N + element), and at c = kS for
k = 0 to N-1 the element being visited, kS mod N, is dumped. S is 9, or 11
where N is a multiple of 3, so S and N share no factor and the N dumps visit
each element once. All dumps fall in the first S rounds, and an element
is dumped at the same slot in each epoch, so it integrates L samples.

Consecutive dumps are S counted samples apart, at least 90 ns at S = 9.
That is 10.58 core cycles at 117.5 MHz and 11.25 at 125 MHz. The last dump
of an epoch, at (N-1)S, is followed by the first of the next at N·L, at
least 16N - S(N-1) samples later (121 at N = 16, 131 at N = 24), which is
more than S. Without backpressure, records therefore reach the core more
than 10.5 core cycles apart at either grade, and the 8 weights of one
record leave before the next record arrives.

Example at N = 24 (S = 11). The dumps fall at c = 0, 11, 22 up to 253, in
the first 11 rounds of the epoch (c = 253 is round 10, element 13):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - element
     - 0
     - 11
     - 22
     - 9
     - 20
     - 7
     - 18
     - 5
     - 16
     - 3
     - 14
     - 1
   * - k
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - element
     - 12
     - 23
     - 10
     - 21
     - 8
     - 19
     - 6
     - 17
     - 4
     - 15
     - 2
     - 13

The 24 elements appear once each. Records leave the correlator at least 11
sample cycles (110 ns) apart within the epoch, which is 12.9 core cycles at
117.5 MHz and 13.75 at 125 MHz. With the
shortest epoch (L = 16, 384 samples), 131 samples pass between element 13's
dump and element 0's dump in the next epoch. At N = 16 the order ends on
element 7 and at N = 32 on element 23.


Record format
-------------

A record is two 32-bit words at the same address of ``u_rec_i`` and
``u_rec_q``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Bits
     - Field
   * - I
     - [31:27]
     - element index
   * -
     - [26:0]
     - I component, signed, rounded from the 40-bit accumulator
   * - Q
     - [31:27]
     - gap, epochs since the previous admitted epoch (1 for the next
       epoch), saturating at 31
   * -
     - [26:0]
     - Q component, signed

All records of one epoch carry the same gap. The first admitted epoch
after ``run`` rises, after a realignment on ``tone_first``, after an smp
reset, or after the core side was in reset carries 31, which makes the
estimator reload the loop phase.


Record to weight latency
------------------------

The loop's bandwidth assumes that a record's last weight leaves within 32
core cycles of the record's write into the record SRAM, without
backpressure. The units meet this with the first weight at cycle 24 and the
eighth at 31. Cycle k below ends at the k-th core edge after the write
edge, with the pointer caught by the first synchronizer stage at the first
core edge. A late capture (metastability, or a pointer that arrives late
within its crossing bound of one core period, 8.51 or 8.0 ns) moves these
figures one cycle later, which still leaves the eighth weight at 32.

After the input register at the tone pins, a record passes the scheduler,
table, product, mixed and record registers, the record writer's output
register and the FIFO's SRAM pin register, so it is written at the eighth
``smp_clk`` edge after the one that samples its dump sample. Seen at the
ports, the eighth weight is on the port within 8 smp cycles plus 32 core
cycles of the ``smp_clk`` edge that samples the record's dump sample.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Record and estimator
     - Weights
   * - 1, 2
     - write pointer through the two synchronizer stages, compared with
       the read pointer
     -
   * - 3
     - record SRAM read pins loaded
     -
   * - 4
     - macro samples the read
     -
   * - 5
     - output register at the SRAM pins holds the record. The estimator
       takes it (``wburst_start``) and normalises it, and the ``u_loop``
       read pins are loaded
     - beam 0 read pins loaded
   * - 6 to 12
     - vectoring CORDIC stages 1 to 7. Loop state lands in cycle 7 and the
       prediction is formed in cycles 8 and 9
     - beam b on the ``u_wgt`` pins in cycle 6+b, in the output register in
       cycle 8+b, then in the line buffer
   * - 13, 14
     - loop filter error, then the new phase, frequency, residual angle
       and history word. Write-back pins loaded in cycle 14
     -
   * - 15
     - ``est_valid`` with the residual angle
     - beam 0 through the quarter turn and the first rotation stage
   * - 16 to 22
     -
     - beam 0 in rotation stages 1 to 7 (two iterations each)
   * - 23
     -
     - gain compensation and rounding
   * - 24
     -
     - beam 0 on the port (``wgt_valid``)
   * - 31
     -
     - beam 7 on the port with ``wgt_last``

In general, weight b of a record taken in cycle T is on the port in cycle
T+19+b when ``wgt_ready`` has been high since T. This also holds in a
drain, because ``rot_can_accept`` admits a record when the words ahead of
it have 10 cycles left.


Weight throughput
-----------------

The port must deliver one weight per core cycle whenever records wait,
apart from the idle cycle between two records of one element given below.
The workload run of the testbench measures this as ``weights_per_cycle``.
It holds ``wgt_ready`` low until at least 2N records wait, releases it, and
notes the records waiting at the release. Their weights are divided by the
core cycles from the release until the last of those weights is accepted,
cycles with ``wgt_valid`` low included. The figure is the least over all the
run's backlogs, and it must be 1.0.

A backlog drains without a bubble because the estimator takes a new record
every 8 cycles and the line buffer holds 18 words. When record n+2 is taken
in cycle T, record n still holds beams 6 and 7 and record n+1 holds 8 words.
Those 10 words leave in cycles T to T+9, and beam 0 of record n+2, whose
angle arrives at T+10, follows with no gap.

A record of the same element as the one before is taken 9 cycles after it
instead of 8. The earlier record's loop write-back is loaded at the
``u_loop`` pins 9 cycles after its take, later than the state read of a
take 8 cycles after it, so the extra cycle defers the later record's read
behind the write-back. Two records of one element come one after the other
only after a stop (``CTRL.run`` cleared after an element-0 dump), an epoch
cut by a ``tone_first`` out of place, or an smp reset while an element-0
record is offered to the estimator. They are taken back to back only in a
drain after a stall, where the weight stream then shows one idle cycle
between their bursts. With the port free such records are at least an
epoch apart, so the record to weight latency is unchanged.

A backlog is at most the FIFO's 256 records, and records keep arriving
while it drains, one per L sample cycles on average (18.8 core cycles at
117.5 MHz and 20 at 125 MHz for L = 16), against 8 cycles each on the way
out. With T the core period and Tsmp the sample period, a backlog of B
records therefore drains in about

::

    8B / (1 - 8T/(L·Tsmp))  core cycles

With B = 256 and L = 16 that is 3,565 core cycles at 117.5 MHz and 3,413 at
125 MHz, so a drain lasts at most about 3,600 cycles. A longer epoch brings
fewer records and a shorter drain.


Numerics
--------

Phases are 24-bit turns (2^24 is one turn) and wrap modulo 2^24. Shifts of
signed values are arithmetic. The models in ``model/`` (``correlator.py``,
``estimator.py``, ``rotation.py``) are the bit-exact reference, and the
testbench checks its arithmetic against vectors written from them.

Correlator
~~~~~~~~~~

The element counter advances on each valid sample and restarts at 0 on
``tone_first``. The NCO phase is 32 bits. Each valid sample is mixed with
the phase in force before the step, and the phase then advances by
``NCO_STEP``. The phase is held at 0 while ``run`` is 0.

Sine and cosine come from a quarter-wave table of 256 entries,
T[j] = round(2047·sin(2π(j + 0.5)/1024)). With p = phase[31:22],
q = p[9:8] and i = p[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
   * - sine
     - T[i]
     - T[255-i]
     - -T[i]
     - -T[255-i]
   * - cosine
     - T[255-i]
     - -T[i]
     - -T[255-i]
     - T[i]

The mixer forms (I + jQ)(cos - j sin) in 25 bits without rounding,
mi = I·cos + Q·sin and mq = Q·cos - I·sin. Each element has a 40-bit signed
accumulator per component. At its dump the record takes accumulator plus
product and the accumulator restarts from 0. The record component is
(acc + 4096) >>> 13, kept in 27 bits. The magnitude of mi stays below 2^23,
so a sum of 65,536 products stays below 2^39 and the rounded value below
2^26, and no saturation is needed.

An epoch is admitted whole. At its first dump (element 0) the writer checks
that the core side is up and that at least N FIFO slots are free, and then
writes all records of that epoch. Otherwise it drops the epoch and counts
it in ``DROP_COUNT``. The first epoch after ``run`` rises, and any epoch
started by a ``tone_first`` out of place, only primes the accumulators and
is not written. The epoch code is sampled at each epoch's first sample, so a
new L starts with a whole epoch.

Estimator
~~~~~~~~~

The 27-bit I and Q are shifted left by their common count of redundant sign
bits, and bits [26:7] are kept as 20-bit x and y. A vector in the left
half-plane is turned by a quarter, with the one's complement standing in for
negation so that no carry chain is needed.

.. list-table::
   :header-rows: 1

   * - Case
     - x0
     - y0
     - z0
   * - x >= 0
     - x
     - y
     - 0
   * - x < 0, y >= 0
     - y
     - ~x
     - +2^22
   * - x < 0, y < 0
     - ~y
     - x
     - -2^22

The vectoring CORDIC runs 14 iterations (i = 0 to 13), two per stage. With
y >= 0 an iteration does x += y >>> i, y -= x >> i, z += A[i], both from
the values before the iteration, and the opposite otherwise. x is 21 bits
unsigned and y 21 bits signed, and neither overflows. The table is
A[i] = round(atan(2^-i)·2^24/2π), which runs from 2,097,152 at i = 0 to 326
at i = 13. The measured phase is z after the last stage and lies within 400
units (0.0086 degrees) of the true angle for any non-zero record. A zero
record measures 4,654,557, the sum of the table.

The loop state of each element is phase (24 bits), frequency (24 bits,
phase per epoch) and a host-owned reference phase (16 bits). One record
advances it as follows, with gap from the record and the gains from
``LOOP_GAIN``:

* predicted = phase + gap·freq
* err = measured - predicted, wrapped to signed 24 bits
* phase' = predicted + (err >>> kp_shift), freq' = freq + (err >>> ki_shift)
* when gap is 31, phase' = measured and freq' = freq, which reloads the loop
  after a long stall instead of predicting across it
* angle = phase' - (ref_phase << 8), the residual that the weights are
  rotated by

With ``loop_enable`` at 0, whatever the gap, predicted and phase' are the
stored phase, nothing is written back, and the angle comes from the stored
phase. The history word is {err[23:8], phase'[23:8]}. From release 1.1
``loop_enable`` and the gains apply to whole epochs (section Release 1.1).
Release 1.0 sampled ``loop_enable`` at the take and the gains in the second
filter cycle (take + 9).

Weight rotation
~~~~~~~~~~~~~~~

The corrected weight is (I + jQ)·exp(-j·angle)/K. The angle is first
reduced by a quarter turn, turn = angle[23:22] + angle[21] (mod 4), leaving
angle[21:0] as a signed remainder within a quarter turn centred on 0. A
turn of 1 maps (x, y) to (y, ~x), 2 to (~x, ~y) and 3 to (~y, x).

x and y are 20 bits signed with 3 guard bits (I << 3, Q << 3). The CORDIC
runs 14 iterations with shifts 1 to 14, two per stage. With z >= 0 an
iteration does x += y >>> i, y -= x >>> i, z -= ATAN[i], and the opposite
otherwise, with ATAN[i] as in the estimator. The gain K = 1.164435 is
compensated by (x·28141 + 2^17) >>> 18, which also drops the guard bits,
and the result is saturated to 16 bits. ``wgt_data`` is {I[15:0], Q[15:0]}.
Against floating-point rotation the error stays below 4 LSB.


Timestamp and link
------------------

The sample counter is 48 bits and counts ``smp_clk`` cycles while ``run``
is 1. Once in 64 cycles, while ``run`` and ``link_enable`` are set, the link
unit sends a frame that carries its transmit time and sequence number,
and echoes the sequence number and receive time of the last good frame heard
from the peer. A panel that receives an echo of one of its last four frames
has the four times T1 to T4 of one exchange.

Frame
~~~~~

A frame is 128 bits sent as 32 nibbles on ``ltx_data``, bit 127 first, with
``ltx_frame`` high for the 32 nibbles and ``ltx_data`` at 0 between frames.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Nibbles
     - Field
   * - [127:80]
     - 0 to 11
     - transmit time (T1 for the sender, T3 for the peer)
   * - [79:32]
     - 12 to 23
     - echo receive time (the sender's T4 of the echoed frame, T2 for the
       peer)
   * - [31:21]
     - 24 to 26
     - own sequence number, 0 after an smp reset, +1 per frame, wrapping
       at 2,047
   * - [20:10]
     - 26 to 29
     - echo sequence number
   * - [9]
     - 29
     - echo valid
   * - [8]
     - 29
     - spare, sent as 0
   * - [7:0]
     - 30, 31
     - CRC-8

The CRC has polynomial x^8 + x^2 + x + 1 over bits [127:8], MSB first,
initial value 0xFF, no reflection and no final XOR. The initial value makes
an all-zero frame fail. With echo valid at 0 both echo fields are 0. For
example, the first frame after reset, with time 0, sequence 0 and no echo,
is 0x0000...0090. A frame is good when ``lrx_frame`` was high for exactly
32 consecutive ``lrx_clk`` cycles, its CRC checks and the receive handshake
was idle throughout. Anything else is dropped.

A frame whose strobe rises fewer than 8 ``lrx_clk`` cycles after the
previous good frame's strobe fell may find the handshake busy and is then
dropped. The previous frame's request toggles one ``lrx_clk`` cycle after
the pin register takes its strobe's fall. The smp side's first synchronizer
stage samples the toggle within one smp cycle, the second shows it one
cycle later, and the capture answers on ``rx_ack`` at the next smp edge.
The lrx side's first stage samples ``rx_ack`` within one ``lrx_clk`` cycle
and its second stage shows it one cycle later. With both clocks at 10 ns
the handshake is idle again 5 or 6 cycles after the fall is registered, or
8 when both first stages resolve late, and the next frame must find it idle
from its first nibble.

Echo rule
~~~~~~~~~

A good frame's sequence number and receive time are echoed in one
transmitted frame only. Frames sent after it carry echo valid 0 until
another good frame arrives, and if two good frames arrive before a frame is
sent, the later one is echoed. After an smp reset the first frames carry echo
valid 0 until a good frame has arrived since the reset.

A good frame is echoed by the first frame loaded at least K sample cycles
after its strobe falls at the pins, counting a frame's load from the start
of the cycle in which it takes T1. The pin register takes the fall 0.55 to
0.85 cycles after it reaches the pin, and the request toggles one cycle
later. The smp side's first synchronizer stage samples the toggle within
one cycle (two with a late resolution), and the word is accepted with its
echo pending 5 cycles after that sample: one for the second stage, one for
the capture and three for the commit, the last of which is the accept cycle
with ``echo_write``. A frame loaded in the accept cycle takes its payload
from the state before the accept and leaves the echo to the next frame. K is therefore 6.55 to
7.85 cycles, or up to 8.85 with a late resolution.

A good frame with echo valid is a measurement when its echo sequence is one
of the last four frames loaded and at least four frames have been loaded
since the smp reset. The second condition rejects an echo of a frame sent
before the reset. With T1 from a table of the last four transmit times:

* ``LINK_RTT`` = (T4 - T1) - (T3 - T2)
* ``LINK_OFFSET`` = (T2 - T1) - (T4 - T3)

both over the low 32 bits. The link is specified for a one-way delay up to
40 sample cycles (400 ns).

Pins to timestamp
~~~~~~~~~~~~~~~~~

T1 is the counter value in the cycle in which the frame is loaded, and the
first nibble is on the pins two cycles later, so T1 leads the frame's first
nibble at the pins by 2 sample cycles (the bound is 4).

On receive, ``lrx_frame`` is registered at its pin on ``lrx_clk`` (edge P)
and goes through a two-stage synchronizer of its own into smp. T4 is the
counter value in the first smp cycle in which the synchronized strobe is
high. That
is 1 to 2 smp cycles after P, plus 1 when the first stage resolves late. The
strobe reaches the pin 5.5 to 8.5 ns before P, so T4 is taken at most 3
sample cycles after the strobe arrives, or 4 with a late resolution (the
bound is 6).

The counter value is kept with the strobe and becomes the frame's T4 only
once the synchronized strobe has been high for 15 smp cycles. A good
frame's strobe is high there for 31 to 33 cycles, and its word is accepted
at most 8.85 sample cycles after its strobe falls at the pins (section Echo
rule). A later strobe rises at the pins at least one cycle after that fall
and gives a T4 no earlier than 16.55 cycles after its rise, so a short
strobe, a frame with a bad CRC, a frame that meets the handshake busy or a
strobe seen after an lrx reset never replaces the T4 of the good frame
being handed over, with more than 8 cycles to spare.

For two panels with this logic, T2 - T1 = 4 + d + f + offset in each
direction, where d is the pin-to-pin link delay in sample cycles, f (0 to 1)
the receiving synchronizer's sampling phase, and 4 the sum of the T1 lead
(2), the receive pin register (1) and the second synchronizer stage (1). So
``LINK_RTT`` = 8 + 2d + fA + fB, 9 + 2d on average, and in ``LINK_OFFSET``
the constants cancel, leaving twice the counter difference plus fB - fA and
any asymmetry of the two directions. The calibration subtracts 8 (or 9 on
average) from ``LINK_RTT``. For example, with d = 2.3 cycles each way and
the peer's counter 7.45 cycles behind, the leading panel reads
``LINK_RTT`` = 13 and ``LINK_OFFSET`` = -15.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Instance
     - Macro (um)
     - Clock
     - Contents
   * - ``u_rec_i``, ``u_rec_q``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.8 x 137.0
     - write smp, read core
     - record FIFO, 256 records
   * - ``u_loop``
     - RM_IHPSG13_1P_64x64_c2_bm_bist, 784.5 x 64.4
     - core
     - loop state at address element,
       {ref_phase[15:0], freq[23:0], phase[23:0]}
   * - ``u_wgt``
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 416.6 x 191.3
     - core
     - nominal weights at {set, beam[2:0], element[4:0]}, {I[15:0], Q[15:0]}
   * - ``u_hist0`` to ``u_hist3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - core
     - history ring of 2,048 words, ring address A in ``u_hist{A[10:9]}``
       row A[8:0]

The SRAMs sit behind wrappers that tie ``A_DLY`` and ``B_DLY`` to 1 and
the BIST inputs to 0. Each input pin is driven straight from a register
placed at the pins, and each output goes straight into a register with no
logic between. A read whose pin registers are loaded at edge t is sampled
by the macro at t+1 and held in the output register after t+2. The loop
write-back uses the bit mask to write phase and frequency only, and a host
commit writes all 64 bits.

The history word of a record goes to address slot·N + element. The slot
advances at each record of element 0 and wraps after floor(2048/N) slots,
so one epoch fills one slot and ``HIST_PTR`` gives the start of the slot
that the next epoch will use.

SRAM timing
~~~~~~~~~~~

At the slow corner these macros take 5.2 to 6.7 ns from clock to output and
need 0.85 to 1.05 ns of input hold. Their clock pins are clocked about
0.3 ns ahead of their domain's registers. A core read from the slowest
macro leaves the wire and the output register's setup the core period plus
the lead, less the clock to output, the 0.25 ns uncertainty and the 5% late
derate on the macro (0.34 ns). That is 8.51 + 0.3 - 6.7 - 0.25 - 0.34 =
1.52 ns at 117.5 MHz and 8.0 + 0.3 - 6.7 - 0.25 - 0.34 = 1.01 ns at
125 MHz, which is why the output register sits at the pins with nothing in
between.

The same lead costs hold on the inputs. Data launched by a pin register
must reach the macro at least 1.05 - 0.3 + 0.05 = 0.8 ns (0.6 ns at the
lowest hold figure) after the register's clock edge, which a flop alone does
not give at the slow corner. Hold buffers on the SRAM inputs are therefore
expected at the slow corner rather than the fast one, and the hold-repair
report counts them under SRAM pins.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 14 30

   * - Clock
     - Source
     - 117.5 MHz grade, period (ns)
     - 125 MHz grade, period (ns)
     - Notes
   * - ``core_clk``
     - chip clock generator
     - 8.51
     - 8.0
     - main clock
   * - ``ctl_clk``
     - chip clock generator
     - 17.02
     - 16.0
     - ``core_clk``/2, rising edges aligned at the pins
   * - ``smp_clk``
     - converter clock
     - 10.0
     - 10.0
     - asynchronous to the others
   * - ``lrx_clk``
     - neighbouring panel
     - 10.0
     - 10.0
     - asynchronous, arrives with the link data
   * - ``ltx_clk``
     - output port, ``smp_clk`` forwarded
     - 10.0
     - 10.0
     - goes out with the transmit data
   * - ``scan_clk``
     - tester
     - 40.0
     - 40.0
     - shift mode only

``core_clk`` and ``ctl_clk`` are timed as one synchronous pair. A
core-to-ctl path launched at the core edge between two ctl edges has one
core period to the next ctl edge, and every ctl-to-core path has one core
period too, so all paths between the two clocks are timed in one core
period and the SDC sets no exception on them. A ctl-to-core request is
a toggle that the core detects by an edge, so a ctl value held for two core
cycles counts once. smp, lrx and the core and ctl pair are asynchronous to
each other, and the crossings between them go through ``psync_sync``
two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Crossing
     - Scheme
     - Reset handshake
   * - records, smp to core
     - 9-bit Gray write and read pointers
     - the writer's quiesce stops the reader, which then takes the writer's
       pointer as its own. The reader's ready stops admission
   * - configuration, ctl to smp
     - toggle with a held 38-bit word
     - all registers of the crossing are on the smp reset, and the word is
       sent again after it
   * - status, smp to ctl
     - toggle with a held 147-bit word, refreshed about every 100 ns
     - all registers of the crossing are on the ctl reset
   * - link frames, lrx to smp
     - toggle and valid flag with a held 104-bit word, acknowledge back
     - a word whose valid flag has cleared is not used
   * - link strobe, lrx to smp
     - ``psync_sync`` for T4
     - a strobe already high at the release gives no T4
   * - host window, ctl to core
     - request, taken and done toggles
     - on a combined reset of both domains

Each domain's raw reset (``core_rst_n``, ``ctl_rst_n``, ``smp_rst_n``,
``lrx_rst_n``, active low) feeds only a four-flop synchronizer chain in
``psync_reset_sync``, so both the assertion and the release of a reset are
synchronous to the domain's clock. The chain has two outputs. ``quiesce``
rises at the third edge that samples the raw reset low. It is a synchronous
term that clears the SRAM enable pin registers and blocks new handshakes.
The domain's ``rst_n`` falls one edge later, at the fourth, and clears the
other registers through their asynchronous clear. On release ``rst_n`` rises
at the fourth edge that samples the raw reset high and ``quiesce`` falls one
edge after that, so ``quiesce`` is high for the raw reset's length plus two
cycles. A write whose pins were loaded before quiesce rose therefore
completes as a whole word, and no SRAM pin or toggle moves near a clock edge
because of a reset. The contents of all eight SRAMs survive any reset. The effect of
each reset alone and its minimum length are given in the interface document
(section Resets).

There are two modes. ``func`` has ``scan_mode`` and ``scan_en`` at 0, and
``shift`` has both at 1. In shift mode a clock mux at the root of each
functional domain selects ``scan_clk``, so the four trees carry one clock
with four insertions, and the ``rst_n`` outputs are held high and the
``quiesce`` outputs low. ``scan_mode`` may change only while all four
domains are in reset.

Budgets by grade
~~~~~~~~~~~~~~~~

The functional SDC takes the core period T from ``CORE_PERIOD``, which
each sign-off configuration sets in its modes, and derives from it every
bound that follows from a period. The budgets inside the block follow from
T, the port's external delay and the clock's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Path or budget
     - Rule
     - 117.5 MHz (ns)
     - 125 MHz (ns)
   * - ``core_clk`` to ``ctl_clk`` and back
     - one core period, no exception
     - 8.51
     - 8.0
   * - smp to core and core to smp
     - maximum delay of T
     - 8.51
     - 8.0
   * - smp to ctl and ctl to smp
     - maximum delay of the shorter of the two periods
     - 10.0
     - 10.0
   * - lrx to or from smp, core and ctl
     - maximum delay of T, the shortest period
     - 8.51
     - 8.0
   * - raw reset to the first stage of its synchronizer
     - one period of its own domain
     - core 8.51, ctl 17.02, smp and lrx 10.0
     - core 8.0, ctl 16.0, smp and lrx 10.0
   * - scan ports in func, against each functional clock
     - a quarter of that clock's period
     - smp and lrx 2.5, core 2.1275, ctl 4.255
     - smp and lrx 2.5, core 2.0, ctl 4.0
   * - weight port inside the block, each way
     - T - 4.3 - 0.25, from the clock's mean arrival
     - 3.96
     - 3.45
   * - AXI4-Lite inside the block, each way
     - 2T - 7.7 - 0.5, from the clock's mean arrival
     - 8.82
     - 7.8
   * - resolution time of a synchronizer's first stage in core
     - about T - 1.0
     - about 7.5
     - about 7.0

The weight port's figure is what is left for ``wgt_ready`` to reach its
endpoints, and for a weight output's clock to output and wire to the pin.
``wgt_ready`` runs through the pipeline's advance (``stage_take``) into the
line buffer's reservation, space compare and word and record counts, and
into clock-gate enables. A gate enable sees an earlier clock than the
registers, so the enables are its tightest endpoints. The host port
registers its inputs and outputs, so 7.8 ns is ample. A synchronizer's
first stage gets the core period less the uncertainty (0.25 ns), its own
clock to output and the second stage's setup, about 1 ns together in the
kit's slow table for ``sg13g2_sdfrbpq_1``. The core read from an SRAM is
given in section SRAM timing.


Testbench
---------

The top-level testbench (``tb/``) works through psync's ports alone. It plays
a tone into every element, runs a neighbouring panel on the link and a host
on AXI, and checks every output against bit-exact copies of the models: each
weight, the loop state and history that the host reads back, the registers,
and every link frame with its echo and timestamps. A run is chosen with
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The core
period comes from ``+period_ns``, and ``ctl_clk`` runs at twice it, rising
with every second core edge. The sign-off command gives each grade's bench
the core period of that grade's design file (8.51 ns in ``design.json``,
8.0 ns in ``design_125.json``), and without the plusarg the testbench runs
at 8.51 ns. The project's own scan shift and reset simulations run once at
each of those two periods and stop when ``+period_ns`` is missing. Each run
starts from the power-up state, drives random inputs for a while and then
applies all four resets together at their minimum length.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - steady stream with host traffic, backlogs of 2N records released at
       once for ``weights_per_cycle``, a weight-set change
   * - ``resets``
     - each reset alone in mid-traffic, the first access after it, and no
       epoch-dropped interrupt after an smp reset
   * - ``reset_host``
     - each reset, and all four, at the minimum length in each ctl cycle of a
       window transfer
   * - ``reset_record``
     - smp, core and all resets in each cycle of a record transfer
   * - ``loop_update``
     - host commits in each cycle of an element's update
   * - ``stall``
     - ``wgt_ready`` low from the start, writes during stalls and drains,
       set changes with many epochs queued
   * - ``overflow``
     - FIFO overflow and dropped epochs, stalls longer than 31 epochs
   * - ``link``
     - measurements, corrupted frames, one-way failures longer than 2,048
       frames, link resets
   * - ``sample_gaps``
     - ``tone_valid`` low in 30% and then 75% of the cycles, with
       ``tone_first`` high on some of the idle ones
   * - ``history_reads``
     - ``HIST`` reads with the core idle, timed against ``LOOP_HI`` reads,
       after core resets released at either phase of ``ctl_clk``
   * - ``loop_writes``
     - ``LOOP_GAIN`` and ``loop_enable`` writes at every core-cycle offset of
       an epoch, with takes on both phases of ``ctl_clk``, with the weight
       port free and in drains after a stall

The ``history_reads`` run relies on the two answer times of the windows. A
``HIST`` read is answered 3 core cycles after its issue and a ``LOOP_HI``
read in the next core cycle, both counted from the take, so with no history
write near it a ``HIST`` read takes exactly one ctl cycle more at the port.

Loop settings against records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gives each record the ``loop_enable`` and gains that the interface
document's rule gives it (section Loop state and the staging register). The
rule counts from the record's take, which no port shows, so the testbench
finds it from beam 0: a record taken at edge T is on the port at T+19 while
``wgt_ready`` stays high, as section Record to weight latency gives it. A
stall holds at most three records in the weight unit, the one at the port
and two in the line buffer, so the fourth record offered after a low
``wgt_ready`` was taken after it. Of a record taken in a stall we only know
that its take lies between its write and the end of the stall. A write to
``LOOP_GAIN`` or ``CTRL`` changes the register at the ctl edge before the one
at which the master sees its ready, and a core register that samples at that
edge still sees the old value.

A write lands on a ctl edge, which is every second core edge, so its offset
from an element-0 take is even when the take falls on a ctl edge and odd
when it falls between two. Every offset of an epoch can therefore be met
only if the takes come on both ctl phases. From one element-0 take to the
next there are N·L sample cycles, and each epoch moves the take against
``ctl_clk`` by N·L·Tsmp/Tcore core cycles modulo 2. With ``smp_clk`` at
exactly 10.0 ns and an 8.0 ns core, an epoch at N = 24 and L = 16 is 480
core cycles, so every take falls on the same phase and half of the offsets
are never met. The testbench therefore runs the sample clocks as the
asynchronous clocks that they are: ``smp_clk`` at 9.995 ns and ``lrx_clk``
at 10.003 ns, 500 and 300 ppm off 10.0 ns and 800 ppm apart. At 8.0 ns an
epoch is then 319.84, 479.76 and 639.68 core cycles at N = 16, 24 and 32, so
the take moves by 0.16 to 0.32 of a core cycle per epoch and changes phase
at least every seventh epoch. At 8.51 ns it moves by 0.67, 1.00 and 1.34
cycles modulo 2 and changes phase every epoch or two. An idle sample between
the sweep's epochs would also move the take, by one sample period, but we
preferred the frequency offset: it is what the panel sees, it reaches every
crossing in every run, and the sample stream that the models follow stays as
it was.

The ``loop_writes`` run writes the two registers by turns. With the port
free it writes every three ctl cycles, so each kind of write comes back
every 12 core cycles. The writes are placed from the element-0 takes that
the run measures at the port, not from an epoch length derived from the
clocks. At each take the next write is delayed by 0 to 5 ctl cycles,
whichever meets the most offsets still missing before the next take is
measured, and that take is predicted from the sweep's takes so far. An
epoch on one phase can reach the six residues of its parity modulo 12, so
the sweep needs at least six epochs on each phase. The number of offsets
counted is the shortest epoch measured in the sweep. In a drain the records
are taken back to back, so an epoch is 8N core cycles whatever the clocks.
There the run writes every four ctl cycles, places the first write of each
epoch the same way, and releases successive drains on alternate ctl phases.
Each stall starts between two bursts, because a stall that cut a burst
would shift the drain's takes by the beams left in it, and the takes would
no longer follow the phase of the release. Writes are kept away from each
stall, since a record taken in a stall is known only to lie between its
write and the release.

Every offset was met with both kinds of write, with the port free and in
drains, at each size and core period of this run on the sources of commit
103ce2b:

::

    make bench-sizes BENCH_SIZES="16 24 32" BENCH_PERIODS="8.51 8.0"

.. list-table::
   :header-rows: 1

   * - N
     - core period (ns)
     - epoch, port free (core cycles)
     - epochs, port free (on / between ctl edges)
     - drains
     - offsets per kind (port free + drain)
     - records checked
   * - 16
     - 8.51
     - 300 to 301
     - 23 (15 / 8)
     - 6
     - 300 + 128
     - 1,056
   * - 16
     - 8.0
     - 319 to 320
     - 24 (12 / 12)
     - 5
     - 319 + 128
     - 944
   * - 24
     - 8.51
     - 451
     - 13 (6 / 7)
     - 4
     - 451 + 192
     - 1,008
   * - 24
     - 8.0
     - 479 to 480
     - 24 (12 / 12)
     - 6
     - 479 + 192
     - 1,584
   * - 32
     - 8.51
     - 601 to 602
     - 19 (7 / 12)
     - 5
     - 601 + 256
     - 1,760
   * - 32
     - 8.0
     - 639 to 640
     - 18 (9 / 9)
     - 6
     - 639 + 256
     - 1,824

For each kind of write, with the port free and in drains, the run prints
the offsets met out of the epoch's offsets, split into the even ones (take
on a ctl edge) and the odd ones (take between ctl edges), and the number of
epochs taken on each phase. ``FIGURE loop_write_offsets`` is the sum of the
four counts, 2 · (601 + 256) at N = 32 and 8.51 ns, and ``FIGURE
loop_write_records`` is the number of records checked. The run fails when
any offset is missed, when no epoch with the port free or in a drain was
taken on one of the phases, and when a record's setting cannot be decided
or checked exactly. ``make bench-phase-fails`` shows the check failing: it
runs a copy of the testbench with ``smp_clk`` at exactly 10.0 ns at N = 24
and 8.0 ns, and requires the run to fail with the message that no epoch
with the port free was taken on one of the phases.

Timestamps
~~~~~~~~~~

The sample counter leaves psync only as T1 in its frames, as T4 in its
echoes, and through ``TIME_LO``, which may be 13 cycles old. The testbench
therefore times each direction against the counter as the other direction
places it. The receive figure is T4 less the counter in the smp cycle in
which the peer's strobe reaches ``lrx_frame``, with the counter placed by T1
and the 2-cycle lead. The transmit figure is the counter in the cycle in
which psync's strobe is at ``ltx_frame``, less the T1 that the frame
carries, with the counter placed by the last T4 whose strobe came clear of
an smp edge and the receive pipeline of section Pins to timestamp. Only the
sum of the two is measured outright, so a slow path on either side raises
both figures. The workload and link runs print the worst of each
(``FIGURE transmit_latency_cycles`` and ``FIGURE receive_latency_cycles``)
and fail above 4 and 6 cycles.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the sign-off draw pass every run. Release 1.2's draw left
them, and so does the draw of release 1.3 (29 of 30 and 18 of 20 caught).
Release 1.0's draw also left ``u_correlator.mixed_dump`` without reset,
which is not among the survivors of later draws. None of the three can change a port, so no test
can show them, and they stay listed in ``signoff/pending``. The reasons,
cycle by cycle:

* ``u_smp_bridge.status_seen`` without reset (``psync_smp_bridge.sv``). The
  mutant loses only the asynchronous clear, so in a ctl reset the register
  still loads ``status_toggle_sync`` at every ctl edge, and the same reset
  clears that synchronizer. Say the ctl ``rst_n`` falls at edge e0. Until
  the next ctl edge e1 the mutant may hold a 1 where the original holds 0,
  and everything that reads the register is held in reset meanwhile: the
  ctl status registers and ``u_status_ack_sync``, which the ctl reset clears
  too. ``rst_n`` stays low for as many edges as the raw reset is sampled
  low, so at e1 it is still low and the register loads 0. From e1 on the two
  designs have the same state. The clock runs through every reset
  (interface document, section Resets), so e1 always comes. A random start
  makes no difference, since the first reset ends the same way.
  ``scan_mode`` may change only while every domain is in reset (interface
  document, section Ports). Raised between e0 and e1, it releases the ctl
  reset and hands the ctl clock to ``scan_clk``, so at the first
  ``scan_clk`` edge the mutant's 1 loads the held status into the ctl
  status registers. When ``scan_mode`` falls, the ctl reset's synchronizer,
  which has held 0 since e0, clears them again before any host access.
* ``!writer_down`` stuck at 1 in ``u_record_fifo.u_read.take``
  (``psync_record_fifo_read.sv``). The reader's phase restarts at 0
  whenever ``writer_down`` is high, so phase 2 meets a high ``writer_down``
  only in the cycle c in which it has just risen. That happens two cycles
  after the phase started from 0, or after a core reset, when the
  synchronizer leaves its reset value while smp is still down. In c the
  mutant copies the writer's pointer into ``read_count`` and
  ``read_pointer``. From c+1 the phase stays at 0 while ``writer_down`` is
  high, so nothing is read (reading needs a phase above 2) and
  ``reader_ready`` stays low. The writer is in reset or just leaving it, and
  without ``fifo_ready`` it neither writes nor uses its free count. When
  ``writer_down`` falls, phases 0, 1 and 2 follow, and the take at phase 2
  sets both pointers in the original and the mutant alike. ``reader_ready``
  rises 5 cycles after that take and ``fifo_ready`` two smp edges later,
  when the writer's copy of the read pointer has settled. A core reset
  before that take clears both pointers in both designs. What remains is
  the read address pin of ``u_rec_i`` and ``u_rec_q`` while their enable is
  low.
* ``~ack_q`` stuck at 1 in ``u_estimator.u_history_writer.host_start``
  (``psync_history_writer.sv``). A host history read issued in cycle t is
  answered by ``ack_q`` in t+3, and ``hist_req`` is still high in t+3,
  because the window clears it at the edge that ends that cycle. The mutant
  starts a second read of the same word in t+3 (none if a history write
  takes that cycle), which is answered in t+6 and registered at the edge
  ending it. The ctl side takes its answer at the first ctl edge after the
  edge that ends t+3, which is the end of t+4 or of t+5, from the read data
  registered at the end of t+3, so the second answer comes too late to
  change it. The next window request needs a ctl cycle with ``rvalid`` high
  and one in IDLE, so the core takes it at the edge that ends t+9 at the
  earliest. By then ``host_wait_q`` of the second read has fallen, and its
  answer has found ``done_toggle`` already equal to ``taken_toggle`` and
  ``hist_req`` low. A history write is refused in t+1, and the mutant
  refuses it once more in t+2 with the same SLVERR. A ctl reset brings no
  request nearer. The old request was taken no later than the edge at which
  the ctl reset takes effect, the ctl logic then stays in reset for at least
  8 core cycles and in ``quiesce`` for 2 more, so the next take comes 13
  cycles after the old one at the earliest, and the old request is answered
  twice within 8 cycles of its take. A core reset blocks the second read
  with ``quiesce``, or clears it.

Probes
^^^^^^

``make mutant-probes`` tests the three arguments beyond what the testbench
reaches. It runs each mutant beside the original design on the same inputs
from the same start, and compares every output of the block at every
change, valid or not, from the end of the first reset on. ``ltx_clk`` is
left out, since it is ``smp_clk`` through a buffer in both. The bench is
``tests/mutants/probe_tb.sv``, and each mutant is a sed script in
``tests/cases`` whose first line names the file it changes
(``mutant_status_seen.sed``, ``mutant_writer_down.sed`` and
``mutant_ack_q.sed``).

The mutants run on the RTL at N = 16, 24 and 32, and at N = 32 on netlists,
the one of ``make synth`` against one that the same synthesis makes from the
mutated RTL. On a netlist the sweeps are timed and counted by a copy of the
original RTL that sees the same inputs. The RTL runs start from all zeros
with stimulus seeds 1 and 2, from random starts with seeds 1 to 8, and at N
= 32 from all ones, and the netlist runs from zeros, ones and random starts
with seeds 1 to 4. A random start gives every register, latch and SRAM word
a value drawn from its name, so the mutant and the original start alike.
From the zero and all-ones starts the RTL and the netlist of the original
design are compared too, since both then hold the same state once the first
reset has acted.

Records flow throughout with ``wgt_ready`` low in 10% of the cycles, and in
the status, reader and scan probes the host reads registers and all three
windows between the sweep's own accesses. Resets are at their minimum length
or a few cycles more, released at a random point of the last cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Probe
     - Resets
     - Asserted at
   * - status
     - ctl, smp, ctl with smp, and all four
     - each of 64 points 1.7 ns apart after a flip of ``status_toggle``,
       which spans its synchronizer, ``status_seen`` and the acknowledge,
       followed by reads of ``TIME_LO``, ``LINK_RTT`` and ``STATUS`` from the
       first cycle after the release
   * - reader
     - smp, core, and both
     - each of 52 half core cycles after a record write
   * -
     - core with smp
     - smp asserted with a core reset or at 140 points 1.3 ns apart after
       its start (160 cases), across the reader's restart, and core asserted
       with smp or up to 90 ns after it (120 cases)
   * -
     - two smp resets
     - 0 to 176 ns apart (160 cases), so that the second meets the restart
       after the first
   * - history
     - ctl, core, and both
     - each of 48 half core cycles from the start of a history read or a
       history write on AXI, followed by a history read from the first cycle
       after the release and one more access. Before the sweep, 400
       history accesses back to back with no reset while records wrote the
       history
   * - scan
     - ctl with the three others asserted just before ``scan_mode``
       rises, or ctl alone, which the interface does not allow
     - ``scan_mode`` and ``scan_en`` raised in one of the six ctl cycles from
       the second edge after the ctl reset's assertion (the reset acts at
       the fourth), the cycle after the reset acts taken 16 times and the
       others 4 times, at a point where every clock is low. Then 0, 1 or 2
       ``scan_clk`` cycles, ``scan_mode`` falling before any reset is
       released, and reads of ``TIME_LO``, ``LINK_RTT``, ``STATUS`` and
       ``IRQ_STATUS`` from the first cycle after the release (216 cases)

The bench changes each input 1.5 ns after an edge of its clock and reads
the outputs there, and it asserts and releases the resets and switches
``scan_mode`` and ``scan_clk`` off every edge, so that no result depends on
the order of events within a time step. ``scan_mode`` changes only while
every clock is low, so the clock muxes make no edge of their own. The raw
resets start high and are asserted after five edges of each domain. In
simulation a register with an asynchronous reset takes its reset value only
when the reset falls, so a start whose synchronizer output is already low
would leave registers behind a stopped clock gate at their start values.
The accumulator bank's one-hot pointer is such a register, and the netlist
holds its bit 0 inverted, so the same all-zero start meant pointer 0 in the
RTL and 1 in the netlist. With the resets asserted from the start, the
first weights of the reader and history probes differed between the two for
this reason.

A run fails when it exits with an error, ends without its summary line or
runs longer than ``MUTANT_TIMEOUT`` (1,800 s), and the target then fails as
it does when an output differs. ``MUTANT_SIZES``, ``MUTANT_SEEDS``,
``MUTANT_NETLIST_SEEDS``, ``MUTANT_PROBES`` and ``MUTANT_LAYERS`` give fewer
runs for a quick pass, such as ``make mutant-probes MUTANT_SIZES=32
MUTANT_SEEDS=1 MUTANT_NETLIST_SEEDS=`` (96 runs). ``make
mutant-probes-fails`` shows the target failing. A history writer that
answers a refused write with OKAY
(``tests/cases/mutant_refused_okay_bad.sed``) must differ in the history
probe on the RTL and on its netlist, and a run cut off after 2 s must be
reported as timed out.

Results
^^^^^^^

``make mutant-probes THREADS=4`` on commit ec3ebb9, from an empty build
folder, ran 592 runs in 41 minutes with 4 runs side by side on a shared
machine, and passed. No output differed in any of 452 comparisons, neither
between a mutant and the original design nor between the RTL and the netlist
of the original. The quick pass above took 11 minutes, and ``make
mutant-probes-fails`` one. Each mutant ran in 148 runs, 124 on the RTL and
24 on netlists, with 16.8 million core cycles and 6.36 million output
changes compared.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Runs of one mutant
     - Runs
     - Core cycles
     - Core resets
     - ctl resets
     - smp resets
     - lrx resets
   * - RTL
     - 124
     - 14,004,316
     - 23,188
     - 18,600
     - 31,124
     - 5,332
   * - netlist
     - 24
     - 2,801,461
     - 4,488
     - 3,600
     - 6,024
     - 1,032

The next table counts how often each mutant's expression took another value
than the original's, on the RTL and, through the RTL copy, on the netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Mutant
     - Cases in which the mutated expression differed (RTL, netlist)
     - Outputs that differed
   * - ``status_seen`` without reset
     - 9,312 and 1,851 ctl resets acting with ``status_toggle_sync`` at 1,
       of which 1,089 and 231 were followed by ``scan_mode`` rising before
       the next ctl edge
     - none
   * - ``!writer_down`` stuck at 1
     - 5,011 and 960 cycles with phase 2 and ``writer_down`` high, 203 and 0
       of them moving the read pointers
     - none
   * - ``~ack_q`` stuck at 1
     - 149,470 and 29,922 second history reads, 11,848 and 2,322 second
       refusals of a history write
     - none

The nearest window take after a second history read came 6 cycles after it,
in t+9 as counted above. In the scan probe ``scan_mode`` rose 1,320 times in
the cycle after a ctl reset had acted with the mutant's ``status_seen`` at
1, with every domain in reset or with the ctl reset alone, and no output
differed, so the argument holds there too. In the status and scan probes at
N = 24 and 32 the resets come sooner than the first weights after a reset,
so no weight leaves the block there. The reader and history probes, and both
at N = 16, cover the weight port.

These runs replace the probes of release 1.3, which ran in a harness outside
the repository (90 runs per mutant on the RTL with 11.9 million core cycles,
and 18 on the sign-off command's mutated netlist). Under that harness the
RTL and the sign-off command's unmutated netlist differed in the history
probe from the zero and the all-ones start, at 16 places in each run with
seed 1, and only in ``host_rvalid`` and ``host_bvalid``. At the first,
92,678 ns into the run, ``host_rvalid`` rose and stayed high for one ctl
cycle in the netlist and for four in the RTL. The harness was wrong. When
its AXI master saw the raw ctl reset asserted, it dropped ``host_rready``
and ``host_bready`` at the ctl edge itself, although it drove the host
inputs 1.5 ns after the edge everywhere else. Whether the response register
saw the ready high or low at that edge then depended on the order in which
the simulator took the two paths from the pins. The RTL's register saw it
low and held the response until the ctl reset acted, and the netlist's saw
it high and ended the transfer. With the drop moved 1.5 ns after the edge,
the same harness gave identical traces for the RTL and that netlist from
both starts, equal to the netlist's trace before. The bench of ``make
mutant-probes`` drives every input off the edges in this way.

Floorplan
---------

Outline
~~~~~~~

The outline is an L around the converter interface block, which fills a
notch in the lower right quarter of a square bounding box. The top arm is
the full width and the left arm is the lower left quarter. Data enters at
the concave corner, flows up the left arm to the elbow and along the top
arm to the weight pins.

The side is derived from the synthesized netlist at 52% starting
utilization over the L, counting standard cells and macros. Each flop is
counted as its scan equivalent, because scan replacement comes after the
floorplan. With A the cell area so counted and M the macro area, the side
is sqrt((A + M)/0.52/0.75), rounded up to the 3.78 um row pitch, and the
notch corner is at half the side, snapped to the site and row grid. At
N = 32 the synthesized netlist gives A = 675,095 um² and M = 641,622 um²,
so the side is 1,840.86 um, the notch runs from (920.64, 0) to
(1840.86, 922.32), and the L covers 2.540 mm² at 51.8% starting
utilization.

RTL freeze
~~~~~~~~~~

The RTL is frozen at N = 32, with the testbench's coverage at 99.9% of
lines and 99.2% of branches and 27 of 30 and 16 of 20 mutants caught (the
sign-off command's coverage and mutants checks). The outline is frozen
with it, and the flow no longer sizes the die from the netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen value
   * - bounding box width and height
     - 1,840.86 um by 1,840.86 um
   * - notch width and height
     - 920.22 um by 922.32 um, in the lower right corner
   * - L area
     - 2,540,028 um²
   * - die area (die_area_um2)
     - 3,388,766 um²

From now on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI with the other function checks.
Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - weight unit: the interface assertions skip cycles whose signals
       are unknown (no gate changes)
     - before the first reset the four-state simulator failed them on
       power-up values
   * - weight unit: the unknown test moved from ``disable iff`` into the
       property (no gate changes)
     - ``disable iff`` reads the values after the edge. At the edge where
       ``quiesce`` first rises those are known while the sampled ones are
       not, so ``burst_taken_when_accepted`` still failed there in every
       four-state run, at N = 16, 24 and 32 alike
   * - ``psync_clock_forward``: sg13g2_dlygate4sd2_1 and
       sg13g2_dlygate4sd1_1 in place of sg13g2_dlygate4sd3_1
     - The link transmit window had 0.03 ns of hold at the slow corner and
       over 0.2 ns of setup. The new pair centres the data in the window
       (section Clock trees and gating, runs/transmit-window.rst)

The die is the square bounding box. The L is made by cutting the rows at
the notch's edges, with a hard placement blockage and obstructions on every
routing and cut layer over the notch.

Signals use Metal1 to Metal5, the power grid Metal5 and TopMetal1, and
TopMetal2 belongs to the chip. The notch holds no row, cell, wire or grid,
and all routing and cut layers are blocked over it.

Macros
~~~~~~

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no signal
can cross a macro vertically. Each macro therefore stands against a die
edge or the notch's top edge with its pins facing the logic, and no row of
macros spans an arm. Macros are placed in R0 (pins down) or MX (pins up)
only, on the site and row grid, and are fixed. Rows are cut around them
with a 20 um halo.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Instance
     - Orientation
     - Position
     - Lower left at N = 32 (um)
   * - ``u_hist3``
     - R0
     - left edge, top corner of the top arm
     - 3.84, 1644.30
   * - ``u_hist2``
     - MX
     - below ``u_hist3`` across an 80 um channel
     - 3.84, 1372.14
   * - ``u_hist1``
     - R0
     - below ``u_hist2`` with a 20 um gap
     - 3.84, 1160.46
   * - ``u_hist0``
     - MX
     - below ``u_hist1`` across an 80 um channel
     - 3.84, 888.30
   * - ``u_loop``
     - R0
     - top edge, right corner
     - 1052.16, 1769.04
   * - ``u_wgt``
     - R0
     - right edge, 80 um below ``u_loop``, so that rows between them carry
       the buffers of ``u_loop``'s east output pins
     - 1420.32, 1500.66
   * - ``u_rec_i``
     - MX
     - on the notch's top edge, 180 um east of the concave corner (or
       against the right edge if the arm is too short)
     - 1100.64, 922.32
   * - ``u_rec_q``
     - R0
     - above ``u_rec_i`` across an 80 um channel
     - 1100.64, 1137.78

The history column is 4 x 191.3 + 2 x 80 + 20 = 945.2 um tall, so unless
the side passes 1.89 mm ``u_hist0`` reaches past the elbow into the top of
the left arm, where the left edge continues (by 34 um at N = 32). Each history pair faces across
its channel, and the channels open east toward the host region. The record
pair faces across its channel, whose west mouth opens on a corridor at the
elbow. Soft placement blockages 30 um deep keep the channel mouths free for
the wires that leave them.

Regions
~~~~~~~

* The correlator sits at the concave corner in the left arm, beside the
  tone pins (within 40 um of the corner), with the link unit and sample counter at the left edge of the
  left arm so that the ``lrx_clk`` tree stays short and the transmit flops
  sit at their pins.
* The record FIFO's write registers (smp) and read registers (core) line the
  record channel. The correlator's bus enters through the mouth and the
  record bus leaves through it and goes up the corridor to the estimator.
* The estimator and the weight rotation fill the right half of the top arm,
  under ``u_loop`` and beside ``u_wgt``. The weight port register sits under
  the weight pins.
* The host interface, ctl logic and the bridge's core registers sit east of
  the history column under the host pins. This region also takes the
  estimator's overflow if the core region passes about 70% local density.

Pins
~~~~

Pins on the top edge are on Metal2 and pins on the side edges on Metal3,
4 tracks apart (1.92 um along the top, 1.68 um along a side). Of the 222
ports:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Ports
     - Count
     - Edge
   * - ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``
     - 4
     - top, centre
   * - ``host_*``
     - 115
     - top, ending 20 um left of centre
   * - ``wgt_*``
     - 43
     - top, from 10 um right of centre toward ``u_loop``, packed closer
       (down to 0.96 um) if the room there is short
   * - ``tone_i*``, ``tone_valid``, ``smp_clk``
     - 14
     - notch's west edge, from 10 um below the concave corner downward
   * - ``tone_q*``, ``tone_first``, ``smp_rst_n``
     - 14
     - notch's top edge, from 10 um east of the concave corner
   * - ``lrx_*``, ``ltx_*``
     - 13
     - left edge of the left arm, from 40 um below the elbow downward
   * - ``scan_*``
     - 19
     - left edge of the left arm, 40 um below the link pins

Power grid
~~~~~~~~~~

The standard-cell rows have Metal1 follow-pin rails (0.44 um). Metal5
carries horizontal VDD and VSS straps 2.2 um wide, each net every 37.8 um
(ten rows), and TopMetal1 carries vertical straps 4.0 um wide, each net
every 75.6 um. The TopMetal1 straps are the block's supply pins. Metal1 and
Metal5 both run horizontally, so each connects to TopMetal1 on its own, and
the rails climb straight to TopMetal1 where they cross it. Each Metal5 strap
lies midway between two rails, because a strap over a rail of the other net
would cut that rail's via stack. Over the SRAMs a macro grid of Metal5
straps 2.2 um wide every 15.12 um crosses each macro's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and connects to TopMetal1 above. Straps
stop at the notch.

The static IR-drop limit is 3% per rail. The chip's TopMetal2 straps land
on the block's TopMetal1 straps, and the analysis takes its supply sources
at those landing points only, at the pitch given in the integration notes.

Scan
~~~~

Scan flops replace the functional flops after the floorplan, and eight
chains are stitched by location after global placement. The flops of each
domain are ordered along 40 um strips, and the domains are taken in order of
their distance from the scan pins (lrx, smp, ctl, core). The order is cut
into eight equal chains, which differ by at most one flop against the 5%
allowed, so a chain changes domain only where one domain's stretch ends.
Each chain starts and ends on an smp flop near the scan pins, so the scan
ports see one domain, and each port has an sg13g2_buf_2 beside it.

Where a chain changes domain it goes through a lockup latch
(sg13g2_dllrq_1) clocked by the launching flop's clock. A synchronizer's
first stage must feed its second stage alone, so it never ends a chain or
launches into a lockup latch. Such a flop trades places with the nearest
flop before it in its domain. The chain order is written out for the scan
shift simulation.

Clock trees and gating
~~~~~~~~~~~~~~~~~~~~~~

Each functional tree starts at its domain's clock mux (sg13g2_mux2_2) and is
built with clusters of 8 sinks. In shift mode a ``scan_clk`` tree feeds the
four muxes' scan inputs with different delays, so that the four trees agree
with each other (their registers came within 0.45 ns of each other in the
first routed run). Insertion must stay under 2.7 ns and skew within 0.6 ns
per functional domain. Both are counted over every end sink of a domain
(registers, latches and SRAM clock pins), so the SRAM lead takes its share
of the 0.6 ns. A clock gate's clock pin is a node of the tree, not a sink,
and is left out.

The SRAM clock pins are taken off the trees before they are built. Each then
gets a buffer of its own (sg13g2_buf_8), driven from the tree net whose
arrival comes nearest the domain's mean register arrival less 0.3 ns, which
gives the clock lead that the SRAM timing above assumes. That choice rests
on placement estimates, so from release 1.3 the lead is set again on the
routed block with extracted wires (section Release 1.3, SRAM clock leads on
routed wires).

Clock gates are sg13g2_slgcp_1 behind ``psync_clock_gate``, with their test
enable on ``scan_en`` (87 in all). They gate each entry of the accumulator
bank on the counted sample that visits it, the bank's pointer and operand
register on the counted sample, the CORDIC and pipeline stages on their
valid bits, the line buffer words and the posted write buffer on their
loads, and the rarely loaded register groups named in section Release 1.2
on their loads. The tree builder treats a gate's clock pin as a node and
builds the gated net's own tree below it, so gated and free sinks of a
domain are balanced together.

The forwarded clock ``ltx_clk`` leaves through two delay cells
(sg13g2_dlygate4sd2_1, then sg13g2_dlygate4sd1_1) and sg13g2_buf_4, which
stand in for a transmit flop's clock-to-output followed by the
sg13g2_buf_4 that drives each transmit pin. The five transmit flops and the
first delay cell hang on one leaf buffer, and the flops, pin buffers and
forwarding cells are placed at the link pins before the tree is built. A
transmit flop's scan output goes through a buffer of its own, since that
wire slowed its clock-to-output.

The window allows the data from 0.35 ns before the clock edge to 0.1 ns
after it, once the uncertainties are taken off, and the 5% derates take a
little more from each side on the branches that data and clock do not
share. The data's lead on the clock varies by about 0.15 ns between the
slow and fast corners, so the delay is chosen to balance the slow corner's
hold side against the fast corner's setup side. A single
sg13g2_dlygate4sd3_1 left the data 0.12 to 0.27 ns ahead of the clock, with
0.03 ns of hold at the slow corner, and a single sg13g2_dlygate4sd2_1 missed
setup there. Three candidate chains were laid out and timed (runs/
transmit-window.rst), and the pair above gave these slacks after routing
and extraction in the whole sign-off run (ns, worst pin, each corner timed
on its own):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - 0.152
     - 0.151
   * - typical
     - 0.138
     - 0.225
   * - fast
     - 0.130
     - 0.262

The window is written in the SDC as output delays of -0.4 and +0.4 ns
against ``ltx_clk`` with a setup multicycle of 0 and a hold multicycle of
-1 from ``smp_clk`` to ``ltx_clk``. These two exceptions lie inside one
clock, since ``ltx_clk`` is ``smp_clk`` itself, and they relax nothing.
Each transmit pin and the ``ltx_clk`` pin are launched by the same
``smp_clk`` edge, and no register inside the block captures on
``ltx_clk``: the neighbouring panel samples the data with that same clock
edge, delayed by its own input budget. Without the exceptions the timer
would compare the data with the next ``ltx_clk`` edge (setup) and the one
before (hold), a full period away, and the check would pass whatever the
skew. With them, setup requires the data to arrive no later than 0.4 ns
after the clock edge of the same cycle, and hold no earlier than 0.4 ns
before it, which is exactly the requirement that the pins switch within
0.4 ns of each other. The project's own transmit-skew check measures the
same figure at each corner from the routed database.

Region areas and densities
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan sets 52% starting utilization over the L and the side derivation
above. The first placement at N = 32 (see the run record of the first
placement) gave the following areas and densities. Free area is a region
less its macros and their 20 um halos, and the density is the cell area
placed in it over its free area.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Free (um2)
     - Cells (um2)
     - Density
   * - left arm (link, correlator)
     - 847,191
     - 824,229
     - 312,968
     - 38.0%
   * - top arm, left (history, host)
     - 847,191
     - 469,061
     - 214,925
     - 45.8%
   * - top arm, right (estimator, rotation, records)
     - 847,191
     - 421,557
     - 184,851
     - 43.8%

The estimator's region stays well below the 70% at which it would overflow
into the host region.


Release 1.1: loop settings that apply to whole epochs
-----------------------------------------------------

In release 1.0 a ``LOOP_GAIN`` or ``CTRL.loop_enable`` write applied record
by record, so a write that landed inside an epoch split it. Some elements of
that epoch were filtered or written back with the old setting and the rest
with the new one, and the panel's elements then stood one epoch of loop
response apart, which is the incoherence the block exists to remove. The
weight set already changes only at an epoch boundary for this reason, and
from release 1.1 the loop settings do the same. Release 1.1 is made as a
functional change on the routed database of release 1.0, which stays as it
is and still builds from the same sources.

Behaviour
~~~~~~~~~

The core keeps an epoch copy of ``kp_shift``, ``ki_shift`` and
``loop_enable`` (9 registers in ``u_estimator``). The copy loads from the
ctl registers at the take of each element-0 record, and in every core cycle
while the core reset is asserted, so after a core reset it holds the
registers as they stand when the reset ends. Each record takes its own
settings from the copy at its state capture (take + 3, or take + 4 when the
loop read is deferred) into ``enable_q``, ``advance_q`` and 8 gain
registers beside them, and the filter's second cycle reads those. A record
reads nothing at its take. Element 0 therefore gets the copy that its own
take loaded, and the last record of an epoch keeps its epoch's settings even
when the next element-0 record is taken 8 cycles behind it in a drain.

For example, with N = 32, a gain write that lands while element 5 of epoch
E is in flight changes nothing in epoch E. The take of element 0 of E+1
loads the new gains into the copy, and every record of E+1 is filtered with
them. In a drain after a stall the take of element 0 of E+1 comes 8 cycles
after that of E's last record (element 23, since the last dump of an
epoch visits element (N-1)S mod N), whose capture at take + 3 or + 4 has
already read E's settings.

A write, or a ctl reset alone, between two element-0 takes applies from the
next element-0 take. ``STATUS`` bit 5 (loop settings pending) is high while
the registers differ from the copy, as bit 1 is for the weight set. It is
read combinationally from the ctl registers and the core's copy, so a read
that starts at the ctl edge after the take that loads the copy returns 0. A
host that clears ``loop_enable`` to commit loop words by hand waits for bit 5
to fall, because the records of the current epoch still write back. The
copy is the only core register that reads the three fields, so the
ctl-to-core paths from them now end at 9 D pins instead of passing through
the filter's shifters. The gap rule, the host commit rules and every latency
are unchanged.

Implementation on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is how release 1.1 was built, at commit 101cfe2. From release 1.2 the
change is part of ``rtl/`` and the testbench, and the main flow lays out its
function from the sources, so the patches, the change's layout stage and
its sign-off configuration are gone from the checkout.

``rtl/`` and the layout scripts of release 1.0 are not changed. The RTL
change and the matching testbench change are patches in ``eco/``, which
``make`` applies to a copy of the sources under ``build/eco/src``. The copy
is synthesised with release 1.0's synthesis script to give the reference
netlist of the change, which equivalence compares the changed layout with.

``flow/eco.tcl`` then opens the routed database of release 1.0 and makes the
change by query:

* The settings are found through their register instances. Synthesis keeps
  three of them inverted (``kp_shift[1]``, ``ki_shift[1]`` and
  ``ki_shift[2]`` reset to 1 and are held as reset-to-0 flops with the
  complement), so each register's polarity is read from release 1.0's
  register record and an inverter restores the true value where needed.
* The copy is loaded when ``take`` (the enable of the normaliser's clock
  gate) meets an element field of 0 in the record word
  (``u_record_fifo.u_read.word_i[31:27]``), or while the core reset is
  asserted. The record's gains load at the state capture
  (``datapath_tag_q[2]``, the enable of the filter's capture gate).
* Every load of a settings register is traced through buffers, delay cells
  and inverters to the registers that it reaches. Loads that reach only the
  estimator's registers (the filter's shifters) move to the record's gain
  registers with the polarity they had, and loads that also serve the host
  (the register read mux and the registers' own load logic) stay. A buffer
  or inverter whose loads all belong to the filter moves whole.
* The take-time enable register ``u_estimator.record_enable_q`` is removed
  with the cells that only fed it. Its loads (``enable_q`` and the
  ``advance_q`` gate) move to the copy.
* ``STATUS`` bit 5 is ORed into the D input of ``u_host.rdata_q[5]`` in the
  cycle that starts a register read of address 0x0008. In that cycle the old
  input is 0, since release 1.0 reads bit 5 of ``STATUS`` as 0.
* The new registers are clocked from three new leaf buffers under ungated
  core_clk nets of the estimator's tree, one level above its leaves, so
  that no release 1.0 register changes leaf. A gated leaf would give the
  copy no edge at a take (the capture gate) or during a core reset (the
  normaliser's gate). Three leaves are needed because the kit's fanout limit
  of 8 holds on clock nets too, and each leaf drives at most six registers.
* Fill is removed only in a square window centred on the registers that the
  change takes over, grown until its fill covers four times the new cells'
  area (140 um a side on release 1.0). Every release 1.0 instance is locked
  while the new cells are legalised, and the window is filled again under
  the prefix ``ECO_FILL_``.
* The 17 registers join the scan chain at the estimator link nearest the
  window, which puts them into chain 6 (889 to 905 flops, 1.8% apart).
* A release 1.0 net that the new cells would load past the fanout limit
  gets buffers of its own for the new loads.
* Repair touches only the new nets: every release 1.0 cell and net is held
  while design rules, setup and hold are repaired. Only nets whose pins
  changed are routed again.

Cells of the change
~~~~~~~~~~~~~~~~~~~

The change itself needs 74 cells, 17 registers and 54 gates of logic and 3
clock leaf buffers:

.. list-table::
   :header-rows: 1
   :widths: 50 10

   * - Cells
     - Count
   * - copy and record gain registers (``sg13g2_sdfrbpq_1``)
     - 17
   * - their load muxes
     - 17
   * - inverters for the three inverted settings, the reset, and the record
       gains that the filter reads inverted
     - 8
   * - copy load (element field zero, epoch take, reset)
     - 4
   * - tie cells for the copy's reset pins (8 per tie at most)
     - 2
   * - compare of the registers with the copy (9 XOR, 3 OR)
     - 12
   * - ``STATUS`` read decode and the OR into ``rdata_q[5]``
     - 11
   * - clock leaf buffers
     - 3

Three release 1.0 nets would pass the kit's fanout limit of 8 with the new
loads: the core reset leaf that the record gain registers share with
``enable_q`` (9 new loads), the scan-enable leaf (17) and the capture
register's output (8). Their new loads go behind 6 buffers of their own, on
the net itself or on the net above its driving buffer where it is full.
Repair may add up to 2 buffers for each of the 8 gain registers, whose
loads in the filter number up to 16, and up to 2 hold cells for each of the
10 new endpoints of a 2:1 path (9 copy inputs and ``rdata_q[5]``). The
change's own goal is therefore cells_added of at most 74 + 6 + 16 + 20 =
116, with no release 1.0 cell moved (cells_moved 0). Removed are ``record_enable_q`` and the 5
cells that fed it only. The sign-off configuration of the change lists
these, and the added registers and leaf buffers under ``clock_tree``, as
the frozen check's exceptions.



Release 1.2: power recovery in the correlator
---------------------------------------------

Release 1.2 takes the power of the workload run from about 42 mW to under
30 mW without changing anything that the ports show. Most of it goes in the
accumulators, which become a clock-gated bank, and a little in five groups
of registers that load rarely and now get a clock gate. The figures in this
section are the sign-off command's power of each instance over the
testbench's workload run at the typical corner, summed by
``flow/power_units.py``. The baseline is the layout of the folded sources
(release 1.1's function, laid out by the main flow, commit f3c31c8), whose
power is 42.69 mW against 42.37 mW for release 1.1's ECO layout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Baseline power by class
   :header-rows: 1

   * - Class
     - mW
   * - flip-flops and latches
     - 28.54
   * - clock tree (buffers, gates, root muxes)
     - 9.24
   * - other logic, hold and repair buffers included
     - 3.96
   * - SRAMs
     - 0.95
   * - whole block
     - 42.69

.. list-table:: Baseline power of the largest units
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - accumulator ring (``u_correlator.u_accumulator_ring``)
     - 2,616
     - 14.86
   * - its share of the smp tree, below the ring's gate
     - 379
     - 2.97
   * - link unit (``u_link``)
     - 812
     - 3.45
   * - weight rotation (``u_weights``)
     - 1,344
     - 2.89
   * - rest of the correlator
     - 449
     - 2.86
   * - unnamed logic and buffers at the top level
     -
     - 4.05

The ring shifts all 2N accumulators of 40 bits on every counted sample,
although only the visited element's pair changes, so its 2,560 flops take
a clock edge and most of them a data change in every smp cycle. They are
63% of the smp tree's 4,066 sinks. The ring and its tree take 17.8 mW, 42%
of the block.

The accumulator bank
~~~~~~~~~~~~~~~~~~~~

``psync_accumulator_bank`` holds N entries of an I and a Q accumulator of 40
bits in flops, each entry behind its own clock gate. A one-hot pointer of N
flops, reset to entry 0, steps by one entry on every counted sample, exactly
as the ring rotated. At counted sample k the ring's head held the sums
that had entered its tail at sample k - N, and the bank wrote those sums
into entry (k - N) mod N, which is entry k mod N. The entry that a sample
reaches therefore holds what the ring's head held, and records leave in
the same cycles with the same bits.

The visited entry is read one counted sample ahead. On each counted sample,
while the sum of entry p is written, the entry after it (p + 1 mod N) is
loaded through a one-hot AND-OR select into an 80-bit operand register,
reset with the bank, and the adder reads that register on the next counted
sample. Entry p + 1 was last written N - 1 counted samples earlier, at least
15, so its read never meets a write in flight, and the select and the adder
lie in different cycles. The select is driven by the pointer's next value,
which is the pointer rotated by one bit, so no decoder sits on the read
path.

The entry gate's enable is the counted-sample strobe ANDed with the entry's
pointer bit. The sum, or zero when the visited element is dumped, goes to
the entries on a write bus that is gated by group of 8 entries: only the
group that holds the visited entry sees the sum, and the other groups' D
pins stay at zero. A dump hands the operand plus this sample's product to
the record register, as the ring's dump did, and writes zero to the entry.
In shift mode ``scan_en`` opens every gate, so every bank flop shifts and
the chains keep their balance.

For example, at N = 32 after reset the pointer holds entry 0 and the
operand holds entry 0's zero. The first counted sample writes entry 0 with
the first product, steps the pointer to entry 1 and loads entry 1 into the
operand. The 33rd counted sample finds the pointer back at entry 0 and the
operand holding entry 0's sum, which was loaded by the 32nd.

Power goal
~~~~~~~~~~

The goal is at most 30.0 mW over the workload run, a goal of the project on
``power_mw`` in the sign-off configuration. It is derived from the baseline
by taking out the ring and its tree (17.8 mW) and adding what the bank
costs:

.. list-table::
   :header-rows: 1

   * - Part of the bank (N = 32)
     - Estimate, mW
   * - the visited entry's 80 flops clocked, one entry in 32 (5.5 uW per
       flop at every edge in the baseline)
     - 0.45
   * - idle flops' D pins on the write bus: 0.02 pJ per D transition
       (sg13g2_sdfrbpq_1, typical table), about 0.5 transitions per bit and
       smp cycle, 2,480 flops
     - 2.5
   * - the same with the bus gated by group of 8 entries (the active
       group's 640 flops)
     - 0.65
   * - write bus, 80 nets, and its group gates
     - 0.5
   * - read select, about 2,500 cells, whose inputs change only at a write
       or a pointer step
     - 1.4
   * - operand register (80 flops) and pointer (32 flops) at every counted
       sample
     - 0.6
   * - 33 gates and the tree below them, clocked one entry in 32
     - 0.4
   * - bank, with the bus ungated
     - 5.9
   * - bank, with the bus gated by group
     - 4.0

With the bus ungated the block comes to 42.69 - 17.8 + 5.9 = 30.8 mW, over
the goal, and with it gated by group to 28.9 mW, 1.1 mW under it. The
derivation's margin without the bus gating is below 1 mW, so the bus is
gated by group. The rarely loaded register groups give a little more margin
(below).

Rarely loaded registers
~~~~~~~~~~~~~~~~~~~~~~~

Register groups of 16 flops or more whose load enable is low in most
workload cycles take a clock edge at every cycle in the baseline and hold
their value through a feedback mux. Those that the baseline's power by
instance shows at 0.1 mW or more get a clock gate on their load enable in
place of the mux:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Baseline mW
     - Load enable
   * - status word of the smp-to-ctl crossing (``u_smp_bridge.status_held``
       and its toggle)
     - 148
     - 0.60
     - a launch, once per handshake, about one smp cycle in 7
   * - T1 table of the link unit (``u_link.u_measure.t1_table``), one gate
       per entry
     - 128
     - 0.52
     - a frame load that selects the entry
   * - forward and backward delays (``forward``, ``backward``)
     - 64
     - 0.26
     - a measurement
   * - link results (``link_rtt``, ``link_offset``, ``link_count``,
       ``link_meas``)
     - 81
     - 0.34
     - the cycle after a measurement

Registers that load in most cycles (the sample pipeline, the counters, the
transmit frame) and those that already sit behind a gate (the CORDIC
stages, the weight line) are left as they are. The frame capture registers
of the link unit load rarely too, but they are the receiving end of the
lrx-to-smp crossing, whose check expects their load to be qualified by the
synchronized request, so they keep their load mux.

Timing and clock trees
~~~~~~~~~~~~~~~~~~~~~~

The read select adds its five levels in front of the operand register, and
the adder reads only the operand register and the product, so the longest
bank path is the select (pointer to operand) or the adder and write bus
(operand to entry), each within one smp cycle at the slow corner. The gate
enables come from the pointer and the counted-sample strobe, both
registers, and meet the gate's setup with most of the cycle to spare.

The entry gates sit inside the smp tree. The tree builder builds each gated
net's own tree below its gate (ten leaf buffers for an entry's 80 flops,
since the kit limits every fanout to 8) and balances the gates against the
free sinks, so the gate's delay is absorbed and no path into the bank loses
hold to it. The own skew and insertion check counts every end sink of a
domain, gated ones included, at the slow, typical and fast corners.

Release 1.1's smp skew of 0.558 ns came from the record SRAMs' write clock
pins, not from the registers. Their lead buffers were attached by the
arrivals estimated at placement, which gave 0.3 ns of lead there, and after
routing the leads were 0.50 and 0.49 ns at the slow corner (baseline, same
tap choice), while the registers spread by only 0.09 ns. The own check
counts the SRAM pins as sinks, so skew was about the lead plus the register
spread.


Release 1.3: testbench at any core period, the ID's version and SRAM leads
--------------------------------------------------------------------------

A faster grade of the block is planned next, with ``core_clk`` at 125 MHz
(8.0 ns) and ``ctl_clk`` at 62.5 MHz (section Release 1.4). Release 1.3 prepares it without
changing a latency, a port's timing or the function in cycles: the
testbench runs at any core period, ``ID`` reads version 2, and the SRAM clock
leads are set where the skew check measures them. The testbench's clocks
and the ``loop_writes`` sweep are given in section Testbench (Loop settings
against records), and the three mutants that survive the sign-off draw,
with the probes run on them in this release, in section Mutants that no
port shows.

SRAM clock leads on routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin should lead its domain's registers by about 0.3 ns (see
SRAM timing). The tree stage taps each lead buffer from placement
estimates, and after routing the leads came to 0.49 to 0.60 ns in release
1.1 and the 1.2 baseline, and 0.445 ns in release 1.2, whose core skew was
0.578 ns of the 0.6 ns allowed. Since the skew check counts SRAM pins as
sinks, a domain's skew is about its largest lead plus the spread of its
registers above their mean, so the lead has to be right where it is
measured.

A stage on the routed block (``11_sram_lead``, ``flow/sram_lead.tcl``) now
extracts the wires and measures, at the slow corner, each SRAM clock pin's
arrival against its domain's mean register arrival. A lead outside 0.25
to 0.35 ns, or within 5 ps of either edge, moves its buffer to another net
of the same tree: the one whose predicted arrival at the SRAM pin comes
nearest the mean less 0.3 ns. The prediction is the tap's extracted arrival
plus a path delay fitted over all lead buffers as routed (about 0.115 ns
plus 0.13 ps per um from the tap's driver to the pin), and only taps within
the longest fitted distance are taken, since the fit does not hold beyond
it. A tap with 8 loads is skipped (the kit's fanout limit), and the lead
buffer still drives its SRAM pin alone. The buffer is legalised beside its
new tap's driver with every other cell held, and only the old tap net, the
new one and the lead net are routed again.

Moving a buffer changes the load on two tree nets that clock registers,
so the domain's mean and every other lead move too. Each pass therefore
runs in a session of its own: it extracts, measures all leads, moves
buffers and routes, and writes its database before anything is extracted
again (extraction drops the router's patches from the database). The next
pass measures that database afresh. The stage ends when every lead is
inside the window, when no tap promises a better lead, or after four
passes, and it stops with an error that names each pin still outside. A
lead already inside the window moves only for a predicted gain of 15 ps or
more, since the predictions came 0.02 ns late to 0.05 ns early. The hold
repair on extracted wires (``12_hold_eco``) follows as in release 1.2.

On the layout of release 1.3, the first pass found five leads of 0.38 to
0.43 ns and one of 0.345 ns, within the guard of the window's edge, which
kept its tap since no other promised 15 ps. Five buffers moved in the first
pass and one in the second, and the third found every lead between 0.289
and 0.344 ns. The run record Release 1.3 lists each lead. Smaller
leads move the SRAM clocks later, so the SRAM input pins need more hold
padding, which the hold repair adds and the hold report counts.

The ID's version
~~~~~~~~~~~~~~~~

``ID[15:8]`` read 1 in releases 1.0 to 1.2, although release 1.1 changed
when loop settings apply. From release 1.3 it reads 2, the version of the
epoch rule's function (``IdVersion`` in ``psync_host``). The interface
document gives the versions by release and how software tells the two
rules apart on a version 1 block.


Release 1.4: a 125 MHz grade
----------------------------

Release 1.3 is signed off at 117.5 MHz. Release 1.4 adds a grade with
``core_clk`` at 125 MHz (8.0 ns) and ``ctl_clk`` at 62.5 MHz (16.0 ns),
which is still ``core_clk`` divided by two at the chip's clock generator and
synchronous to it. ``smp_clk``, ``lrx_clk`` and ``ltx_clk`` stay at
10.0 ns and ``scan_clk`` at 40 ns. Nothing else in the specification
changes: the uncertainties, the 5% OCV, the port budgets in nanoseconds,
both latencies in cycles, one weight per core cycle, the function in cycles
and every port and register. ``ID`` stays at version 2, because software
sees no change but the rate. The RTL and the testbench are those of
release 1.3. Placed at 8.0 ns, the core's worst setup slack at slow was
+0.036 ns on ideal clocks and +0.309 ns after the tree at global route,
and no path called for a change (runs/release-1.4.rst).

One layout, two configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is laid out once, at 8.0 ns, and that one build is signed off
twice. ``signoff/psync.toml`` takes the 117.5 MHz limits (8.51 and
17.02 ns) and ``signoff/psync_125.toml`` the 125 MHz limits (8.0 and
16.0 ns, everything else as at 117.5 MHz). The GDS and the netlist are the
same at both rates, and the constraints differ only through the core
period.

The sign-off bench takes ``+period_ns`` from the first clock of the
configuration's design file, so each configuration names its own. With one
shared file the faster grade's bench, its gate-level runs, its throughput
figure and its power would all run at 8.51 ns and still pass.
``design_125.json`` is ``design.json`` with ``core_clk`` and ``ctl_clk`` at
the periods of the 125 MHz limits, written by ``flow/design_grade.py``, and
``make design-grades`` requires the committed copy to equal what the script
writes. Each configuration also has its own modes, whose ``CORE_PERIOD``
sets the SDC.

The SDC derives everything that follows from the core period. ``ctl_clk``
runs at twice it. The crossings between smp and core, and every crossing
with lrx, are bounded by one core period, and those between smp and ctl by
the shorter of the two periods, which is 10.0 ns at both grades. Each raw
reset is bounded by its own domain's period, and the scan ports in func by
a quarter of each functional clock's period. Section Budgets by grade gives
the figures, and the interface document gives the reset lengths in
nanoseconds at each grade (section Resets).

What changes with the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 125 MHz every core register-to-register path has 0.51 ns less and every
ctl path 1.02 ns less. The worst setup slack of release 1.3 at the slow
corner, +0.141 ns, belongs to the transmit window in the smp domain, which
the core period does not touch. The core's own worst was +0.283 ns, from
the weight line's ``record_count[0]`` into stage 0 of the rotation CORDIC,
so release 1.3's gates would miss 8.0 ns by about 0.23 ns there. A layout
whose repair aims at 8.0 ns sizes that path for it: release 1.4 has
+0.202 ns on the core's worst path at 8.0 ns.

These figures follow the period and are given for both grades in the
sections named:

* the crossing bounds, and with them the Gray record pointer's bound of one
  core period, which still leaves the eighth weight at 32 after a late
  capture (Record to weight latency)
* the core SRAM reads (SRAM timing)
* the weight port's and the host port's budgets inside the block and the
  synchronizers' resolution time (Budgets by grade)
* the spacing of records in core cycles, still well above the 8 that a
  record needs (Staggered dumps)
* the reset lengths in nanoseconds (interface document, section Resets).
  The core reset stays 8 core cycles, which at 8.0 ns still lets the record
  FIFO's reader take the writer's frozen pointer, as the ``reset_record``
  run at 8.0 ns shows

The core-to-ctl paths stay timed in one core period without an exception,
now 8.0 ns.

Hold does not depend on the period. Every hold check compares edges that
coincide at both grades, within one clock or at the aligned rising edges of
``core_clk`` and ``ctl_clk``, and the asynchronous crossings have none. The
clock trees' skew and insertion, the scan chains and the hold repair belong
to the one layout and are the same under both configurations. The static IR
drop follows the power, which each grade measures for itself (below), and
release 1.3's drop of under 0.05% per rail leaves it far from the 3% limit.

Power and tests
~~~~~~~~~~~~~~~

The power goal of release 1.2, at most 30.0 mW over the workload run at the
typical corner, stands in both configurations, and each measures it from
its own workload run at its own periods. Each configuration runs all twelve
runs of its sign-off bench at N = 32 on the RTL and at gate level at its
own periods, and ``make signoff`` runs both with ``--record``. CI runs the
125 MHz configuration's design and bench checks and the early check of
both configurations on the placed design, so the 8.0 ns SDC and bench are
read on every change. The project's own scan shift and reset simulations
run at both core periods.

Spare cells (release 1.5)
-------------------------

A block that has gone into a chip is changed afterwards in its metal layers
only, and such a change needs cells that already stand in the base layers.
Release 1.5 adds spare cells and nothing else that the chip sees: the RTL,
the testbench, the ID, the ports, the latencies and the function in cycles
stay those of release 1.4. The spares are chosen for the small fixes that a
block like this gets: a gate or two in a decode or an enable, an inverted
or masked condition, a mux on a data bit, and one or two new register bits.

Mix
~~~

Every cluster holds the same cells, all of the smallest drive:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - new register bits, with reset, able to join a chain later
   * - ``sg13g2_mux2_1``
     - 1
     - a mux on a data bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - decode and enable changes, inversions
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - masks, compares and the complex gates that synthesis uses most
   * - ``sg13g2_buf_4``
     - 2
     - a clock for a used flop from an upstream tree net, a reset or a
       long net
   * - ``sg13g2_tielo``
     - 5
     - ties
   * - ``sg13g2_tiehi``
     - 1
     - ties

The 17 logic cells have 39 inputs. The flops' resets are tied high and
every other input low (data, select, scan data, scan enable and the flops'
clocks), which is 37 inputs low and 2 high. The kit's Liberty allows a
fanout of 8, so the 37 take five tie-low cells and the two resets one
tie-high cell. A cluster is 23 cells in 85.4 um of row, 323 um². The
netlist's most common gate, ``sg13g2_a22oi_1``, is left out, because an
``a21oi`` with a ``nand2`` gives the same function at the distances
planned here.

Reach and its cost
~~~~~~~~~~~~~~~~~~

A spare helps only where its wires fit the path's slack. The router's
signal wires have 0.173 fF/um, so a ``_1`` gate inserted 150 um from a
path adds two wires of about 160 um, 28 fF each, which costs about 0.45 to
0.5 ns at slow; at 75 um the cost is about 0.25 ns. The reach is the
routable distance from a standard cell to the centre of the nearest full
cluster, taken around the macros and the notch and never through them. It
must be at most 150 um everywhere and at most 75 um over the units with
under 0.5 ns of setup slack at 8.0 ns in release 1.4.

Those units were read off release 1.4's sign-off extraction at slow and
8.0 ns: every endpoint under 0.5 ns lies in stage 0 of the rotation CORDIC
(``u_weights.u_cordic.stage[0]``, worst +0.202 ns), with its start points
in the weight line (``u_weights.u_line``). We add stage 1 of the CORDIC,
which lies between stage 0 and the line, and the estimator's normaliser
(``u_estimator.u_normalise``), whose 32 endpoints had +0.036 ns at the
first placement at 8.0 ns. The area over these units is the union of
their registers' bounding boxes, 10 um larger on every side.

Clusters stand in staggered rows. In a row the clusters are two steps
apart and the next row is offset by one step, so that the Manhattan reach
of such a lattice is one step. A step of 136 um on the whole core and of
64 um over the named units leaves 10 um and 5 um for legalization and for
the 4 um grid of the distance field. The steps are fitted so that the
core's edges carry rows and columns of their own (128.9 by 129.7 um and
62.3 by 58.5 um on release 1.4's floorplan), because a gap at an edge lies
a step and a half from the nearest cluster. Each SRAM channel gets a
cluster at least every 300 um on its middle row. Where a lattice point falls
in a keep-out, its cluster moves to the nearest free place within half a
step. The stage then computes the distance field and adds a cluster at the
row point farthest past its reach until none is left.

The stage keeps out of boxes that it finds by query and prints: the
macros' halos, every placement blockage (the notch and the channel mouths),
a band of 30 um around each pin group, and the transmit group's box, 80 um
deep at the ``ltx_*`` pins, whose window leaves no room for an inserted
gate at either grade.

On release 1.4's floorplan and placement this gives 135 clusters (59 on
the core's lattice, 51 over the named units, 8 in the channels and 17
added where a lattice point was lost), 3,105 cells and 43,600 um², which
raises the utilization over the L by 1.7 points. That is more than the
60 clusters first estimated, because a lattice's Manhattan reach equals
its step, so 150 um needs a step under 150 um, and because the named units
span 870 by 530 um. The cells stay far inside the ceiling of 64,000.

Stage and names
~~~~~~~~~~~~~~~

The spares are made after scan stitching, which must never take their
flops, and before detailed placement, which legalizes them
(``flow/spares.tcl``, stage 6_1_spares). Detailed placement then fixes
them in place, so no later stage moves them. The gates and the ties are
dont_touch, the flops are not, because a dont_touch flop stops the clock
tree builder. Each spare is named ``spare_`` with its three-digit cluster
and its cell (``spare_042_nand1``, ``spare_042_low3``), so that a later
metal-only configuration can name them in its frozen table's ``except``.
Its tie nets take their tie cell's name with ``_net``
(``spare_042_low3_net``), since a netlist may not give a cell and a wire
one name: the sign-off's netlist reader refused the first routed block,
whose tie nets had their cells' names.

No spare input is left open, no output is connected, and every flop clock
is on a tie-low net, so the spares add no sink to a clock tree, no load to
a functional net and no length to a chain. A used flop needs a clock from
an ungated leaf net of its domain that is neither an SRAM lead net nor
the transmit group's own leaf (``ltx_clock_leaf_net``, whose skew the
transmit window depends on) and has fewer than 8 sinks, or else from an upstream tree net through the
cluster's ``buf_4``, with the skew checked. ``make spare-report`` lists
for each cluster and domain the nearest such leaf net, its sinks and its
distance, and whether the buffer would be needed.

Checks
~~~~~~

The floorplan check holds the placed design to this plan: every cluster
complete and numbered without a gap, every spare input on a tie cell of
the right level, no spare tie net above 8 loads, no spare output loaded,
no spare flop on a chain, the reach within 150 um from every standard cell
and within 75 um over the named units. ``make check-floorplan-fails``
requires it to refuse a placement with cluster 092 removed (for the
missing number and for the reach) and one with a chain flop renamed as a
spare. The chain-balance check leaves the spares out of its count and
fails on a spare flop on a chain, which ``make chain-lengths-fails``
requires. The hold-area check gives the hold repair's share against the
standard-cell area without the spares, so that they don't dilute it, and
states the spares' own count and area beside it.

A metal-only change takes spares into use. A spare is in use when any of
its pins is on a net other than its own cluster's tie nets (a tie cell on
its own net aside), and the change names every net that a used spare
drives ``metal_`` for logic or ``metal_hold_`` for a buffer or inverter
pair added for hold. The chain-balance check lists each used spare flop
by name and clock net as a functional flop off the chains, apart from the
unused ones, and still fails on any spare flop on a chain. The hold-area
check counts a spare on a ``metal_hold_`` net as a hold cell, traced by
cause like the repair's own, and lists the spares used as logic by name
and area. Spares in use count in the standard-cell area that the share is
taken against, and the spares' own line then covers the unused ones. A
spare in use that drives neither kind of net fails the check, because
its area could not be placed.

Each rule is seen to fail once on release 1.5's routed DEF.
``make chain-lengths-fails`` requires a refusal of ``spare_101_flop0``
taken into chain 5 between two flops of the weight window.
``make hold-area-fails`` requires a refusal of a layout whose hold cells
come to 7.65% of the standard cells until the two buffers and two
inverters of every cluster (540 cells, 5,389 um²) drive ``metal_hold_``
nets, which brings it to 8.29%. ``make spares-in-use`` runs both checks on
a correct use of cluster 101 (``flop0`` clocked from an ungated core leaf
of 6 sinks with ``nand0`` as its gate, and ``buf0`` after the repair's
hold cell on ``u_wgt``'s data input 23) and requires both to pass and to
name the three spares.

SRAM leads beside the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the spares in place the clock tree hung ``u_hist2``'s lead buffer on
a leaf 511 um from the SRAM pin, and no size of the buffer on that tap
gave a lead inside the window: ``sg13g2_buf_2`` gave 0.355 ns as routed,
and ``sg13g2_buf_1``, tried and not kept, 0.239 ns. The step between sizes
is too coarse for a lead wire that long, and no other tap came nearer.

The lead stage therefore gets a finer step. When no size on the present
tap brings a lead inside the aim (the window less its 5 ps guard), the
buffer may slide along the line from its SRAM pin through its tap's
driver: away from the pin the lead wire grows and the pin's clock comes
later, towards it the tap net, driven by a larger tree buffer, takes the
wire and the clock comes earlier. Offsets run every 10 um from 40 um
short of the pin to 200 um beyond the driver, for each size, on sites in
the rows outside the macros' halos and the hard blockages. Each offset is
timed on placement estimates, and its change against the estimate at the
buffer's present place and size is added to the extracted lead, so that
the estimate's own bias drops out; the wires are extracted again after.
An offset is taken only if the pin's slew stays under 0.5 ns (the SRAM
allows 0.5952 ns at slow) and every other lead that was inside the aim
stays inside it, since a buffer on the same tap sees the tap's added
wire. The offset nearest 0.3 ns wins. The mean of the registers is held
as extracted, as the slide puts at most 200 um of wire on a net of at most
8 pins. A tap is guessed only when no offset serves. On the working build
with the spares, ``u_hist2``'s buffer slid 160 um beyond its driver on
``sg13g2_buf_2``, the stage expected 0.299 ns and the rerouted lead came
to 0.289 ns in the next pass.


Release 1.6: STATUS bit 5 with the correlator stopped
-----------------------------------------------------

Release 1.5 is signed off at both grades. In releases 1.1 to 1.5
``STATUS`` bit 5 (loop settings pending) falls only at the next element-0
take, so a host that clears ``CTRL.run`` and then changes ``loop_enable`` or
the gains waits on bit 5 for ever, although no record is left whose
filtering the old setting could still decide. The interface document
therefore told such a host not to wait. Drivers want one rule instead:
clear ``loop_enable``, wait for bit 5 to fall, then commit loop words by
hand, whether the correlator runs or not. From release 1.6 the epoch copy
(the nine registers in ``u_estimator``) also loads from the registers in
every core cycle while the block is stopped and drained, and ``ID[15:8]``
reads 3. With ``run`` at 1 nothing changes, cycle for cycle, and the ports,
the latencies, the weight stream and the other status bits are those of
release 1.5. The interface document gives the rule, its terms and the
derivation of the wait (section Loop settings while stopped).

This is the kind of fix that a block gets after it has gone into a chip,
so release 1.6 is made as a metal-only change on release 1.5's routed
database, from the spare cells that release 1.5 placed for it (section
Spare cells (release 1.5)). From release 1.7 this logic is ordinary RTL,
laid out by the main flow, and its four count flops are scan flops on the
chains.

The logic
~~~~~~~~~

The new logic sits in the core domain and reads only ctl registers and
core synchronizer outputs, so it adds no crossing:

* ``block_stopped`` is ``!ctl_cfg_pending && !ctl_run``, or
  ``writer_down`` from the read side's synchronizer of the writer's
  quiesce. ``ctl_cfg_pending`` is formed from the handshake's ``cfg_dirty``,
  ``cfg_toggle`` and ``cfg_ack_sync`` in ``u_smp_bridge``.
* ``stop_count_q`` counts the cycles with ``block_stopped`` high, holds
  once it reaches 12 and clears in a cycle with it low. Four bits hold 0 to 12, and the
  count needs no reset, because a ctl reset holds the configuration
  pending and so clears it.
* ``read_idle`` in the read side of the record FIFO is low when a read is
  about to be issued, when ``sram_read`` or ``landing`` is high, or when
  ``rec_valid`` is high. The pointer compare and ``writer_down`` enter
  through the issue term.
* The estimator is idle when the loop window's ``take_pending_q`` is low.
* ``settings_follow``, the AND of the four terms, joins the copy's load
  enable beside the core reset and the element-0 take.
* The version's new bit is ORed into the D input of ``u_host.rdata_q[8]``
  in the cycle that starts a register read of address 0x0000. Release 1.5
  reads that bit of ``ID`` as 0.

The change's layout stage built this from 27 spare cells of seven
clusters (report ``metal_change.rpt``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares used
     - Function
   * - 071
     - 900, 1348, beside the copy
     - 2 flops, ``buf_4``, and2, nand2, xor2, xnor2, a21oi, 2 nor2, inv, o21ai
     - count bits 0 and 1, their clock, the count's steps and clears, the
       inverted load select and the new load select
   * - 063, 064
     - 839, 1400 and 866, 1293
     - 2 flops, 2 and2, xnor2, 3 nor2, nand2
     - count bits 2 and 3, carries, steps and clears, the follow term
   * - 053
     - 790, 1310, beside the handshake
     - nor2, a21oi
     - ``block_stopped`` (as its inverse) from ``cfg_dirty``, the toggle
       compare and ``CTRL.run``, with ``writer_down``
   * - 117, 121
     - 1419, 1340 and 1453, 1310, beside the read side
     - 2 nor2, nand2
     - ``read_idle`` (as its inverse)
   * - 040
     - 661, 1442, beside the host's read data
     - or2
     - ``ID`` bit 8

``ctl_cfg_pending`` has no net of its own in release 1.5's netlist, where
synthesis folded it into the STATUS read and the launch logic, so it is
formed again from spares. The issue term with the quiesce has its own net
at the D input of ``sram_read``, which the stage reads.

The wait exists because the dump scheduler decides a dump from ``run`` as
it stood before the smp edge that takes run 0, so a record can still be
dumped at that edge. That record reaches the read side only after the
handshake may already show the block stopped, so neither the handshake nor
the FIFO alone tells the core that no record is coming. The count covers
that pipeline at both grades with two cycles to spare (interface document,
section Loop settings while stopped, The wait).

Method
~~~~~~

Release 1.5's ``rtl/``, ``tb/`` and layout scripts stayed as they were, so
``make`` still rebuilt release 1.5's database. The RTL, model and
testbench changes were patches under ``eco/`` that ``make`` applied to a
copy of the sources (``build/metal/src``, ``make metal-src``), and the
copy was synthesised once with the same synthesis script
(``make metal-synth``) as the reference netlist for equivalence.

The change itself is a scripted stage on release 1.5's routed database at
8.0 ns. It finds every net that it needs by query from the instances and
pins of release 1.5's netlist: the copy's load enable, the read side's
registers and pointers, the loop window's ``take_pending_q``, the
handshake's registers and ``CTRL.run``, the ``ID`` read decode and the D
input of ``rdata_q[8]``. It never names an anonymous net, whose name and
polarity belong to one synthesis run (release 1.1 found gain bits held
inverted under such nets). A term that has no net of its own in the
netlist is rebuilt from spare gates. The stage builds the new
logic only from spare cells within reach of those nets, takes the inputs it
uses off their tie nets, and routes only the nets that it touched. No cell
is added, moved, resized or removed, and the filler cells stay, so the base
layers (everything up to the contacts) are release 1.5's.

Each used flop is clocked from the spare report's leaf for its cluster in
the core domain, or through the cluster's ``buf_4`` from an ungated upstream
net of the core tree where that leaf is full or too far. The copy's own leaf
holds 8 sinks, so the four count registers take core_clk through cluster
071's ``buf_4`` from the net that feeds that leaf's buffer. Their outputs
carry the RTL registers' names (``u_estimator.stop_count_q[0]`` to
``[3]``), by which equivalence pairs them with the registers that they
stand for, since the cells keep their spare names. Its skew against
the core domain is measured at the slow and fast corners, with the 0.6 ns
limit. The flops stay off the scan chains, with their scan inputs and
enables on the tie-low nets and their resets on the tie-high net, and are
cleared through their D inputs. A setup
or hold miss on a new path is fixed with spare buffers, inverter pairs or a
different cluster, never with a new cell. The own checks count the used
spares plainly. The chain-length check lists used spare flops by name as
functional flops off the chains, apart from the unused spares, and the
hold-area check counts a spare used to fix hold as a hold cell, by cause.

If a term is out of reach, or no choice of spares brings a path inside its
slack after three well-founded attempts, the change is not made in metal.
The attempts and what limits them are then recorded, and the change waits
for a new layout.

Sign-off and masks
~~~~~~~~~~~~~~~~~~

``signoff/psync_metal.toml`` and ``signoff/psync_metal_125.toml`` include
the same locked limits as ``psync`` and ``psync_125`` and read the patched
copy's design files. Their ``[frozen]`` table is written by the change's
layout stage against release 1.5's routed database. It keeps the ports,
base_layers, pins, pin_order, outline and clock tree, freezes TopVia1,
TopMetal1 and every other layer that the comparison shows the change does
not need, and names under ``except`` only spare cells that the change uses,
with the reason. The sign-off command refuses an ``except`` name that
matches no change, and a spare gate, which keeps its cell and place, is a
change to none of the kept items. So ``except`` names the four count
registers and their ``buf_4``, which join the clock tree, and the table's
comment lists the 22 spare gates. The goals hold cells_added, cells_moved and cells_removed at 0 and
``power_mw`` at most 30.0 mW, the goal of release 1.2. Equivalence compares the
changed netlist with the patched RTL and with its synthesis. For release
1.6, ``make signoff`` built release 1.5's database and then the change, and
signed off both configurations with the own checks at both core periods.

The masks that differ from release 1.5 come from a layer-by-layer
comparison of the two GDS files, since the chip's mask order depends on
them. Signals may use Metal1 to Metal5 and their vias, and TopVia1 and
TopMetal1 (the grid) must not change. The comparison found every base
layer identical and Metal1 to Metal5 with Via1 to Via4 changed, so nine
masks are new and only TopVia1 and TopMetal1 are frozen besides the base
layers. The router's own routes of the 40 touched nets reach Metal5 on
nine of them. Keeping Metal5 and Via4 would need the touched nets routed
below Metal5 while every other wire stays put (release record of 1.6).

The patched testbench's ``loop_stop`` run stops the correlator at each
smp cycle offset around a dump and in a drain after a ``wgt_ready`` stall,
writes the settings at each core cycle offset around the last state
capture, and covers a ctl, core and smp reset while stopped and ``run`` set
again in the cycle after bit 5 falls. It requires that bit 5 never falls
while a record of the epoch can still be captured, that it falls within the
interface document's bound once none can, and that every record of an
admitted epoch uses one setting. It runs at both core periods and N = 16,
24 and 32 on the patched RTL, and at N = 32 on the changed netlist in the
sign-off bench.

Release 1.7: release 1.6 in the sources, and two repairs
--------------------------------------------------------

Release 1.6 is signed off at both grades, but its logic lived in patches
under ``eco/`` and in 27 spare cells on release 1.5's base layers. Release
1.7 applies those patches to ``rtl/`` and ``tb/`` once, so that both equal,
file for file, the copy that release 1.6's build patched, and lays the
block out again from the sources by the main flow at 8.0 ns, on the same
floorplan, pins, outline, grid and stage scripts. It is signed off at both
grades under ``signoff/psync.toml`` and ``signoff/psync_125.toml``. The
stop wait's four count registers are now scan flops of the core domain on
the chains. The spare clusters are placed by release 1.5's rules, which give
134 on this placement (135 on release 1.5's), and are left unused.

Two repairs of the RTL come with it:

* A receive strobe's time becomes the frame's T4 only once the strobe has
  been high for 15 sample cycles, so that no later strobe can replace the
  T4 of a good frame before its echo and measurement (section Pins to
  timestamp).
* A record of the same element as the record taken 8 cycles before is
  taken one cycle later, so that its loop state read follows the earlier
  record's write-back (section Weight throughput).

Both change what the ports show only for the inputs that the repairs are
about, so ``ID[15:8]`` stays 3. The second testbench of the top
(``tb_extra/``) holds the runs that cover them, and each run fails on a
copy of the RTL with its repair undone (``make extra-bench-fails``).

The metal-only stage, its patches under ``eco/``, its two sign-off
configurations and frozen table stay in the tree but out of the build and
CI. They apply to release 1.5's database and run at commit c23d340, the
last commit of release 1.6.
