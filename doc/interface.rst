psync ports and registers
=========================

This document gives what is seen at the ports and registers of psync. The
design itself, the numerics and the latencies are in the plan. N is the
``ELEMENTS`` parameter (16 to 32), which is 32 in this block.

Release 1.2 changes no port, register, field, reset length or latency of
release 1.1. Its power recovery in the correlator leaves every record with
the same bits in the same sample cycle, and every other port with the same
cycle behaviour. Release 1.3 changes only the version that ``ID`` reads
(section The ID's version), release 1.4 adds a grade at a faster core
clock, and release 1.5 adds spare cells and nothing that a port shows.
Release 1.6 changes when ``STATUS`` bit 5 falls while the correlator is
stopped, and the version that ``ID`` reads (section Loop settings while
stopped). Release 1.7 is a new layout with the same pins, and it takes
two records of one element in a row 9 core cycles apart, which leaves one
idle cycle between their bursts in a drain. This
document holds for releases 1.1 to 1.7, and where a rule differs in an
earlier release it says so. Where a figure in nanoseconds depends
on the grade, both are given.


Ports
-----

Budgets are the external delays that the block is built for, at its pins.
"Mean" budgets count from the mean arrival of the clock at the domain's
registers, and "pin" budgets from the clock at its own pin. A port on
``ctl_clk`` gets that clock, or its phase, at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 17 5 6 10 22 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 117.5 MHz (8.51 ns) or 125 MHz (8.0 ns) by grade
   * - ``ctl_clk``
     - in
     - 1
     -
     -
     - ``core_clk``/2 (58.75 or 62.5 MHz), rising edges aligned with
       ``core_clk`` at the pins
   * - ``smp_clk``
     - in
     - 1
     -
     -
     - 100 MHz converter clock
   * - ``lrx_clk``
     - in
     - 1
     -
     -
     - 100 MHz clock forwarded by the neighbouring panel. It may stop and
       restart between frames, and the receiver takes the next whole frame
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 25 MHz, shift mode only
   * - ``core_rst_n``, ``ctl_rst_n``, ``smp_rst_n``, ``lrx_rst_n``
     - in
     - 1 each
     - own domain
     - one own period to the synchronizer
     - raw domain resets, active low, see Resets
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 0 in func, 1 in shift. Changes only while all domains are in reset
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - 10.0 in shift. In func 2.5 to ``smp_clk``, since chains start and
       end on smp flops
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - 10.0 in shift. In func 2.5 to ``smp_clk``, since chains start and
       end on smp flops
     - scan chain outputs
   * - ``tone_i``, ``tone_q``
     - in
     - 12 each
     - ``smp_clk``
     - in 4.0 max, 0.5 min, mean
     - signed sample of one element
   * - ``tone_valid``
     - in
     - 1
     - ``smp_clk``
     - as ``tone_i``
     - the sample is valid. Invalid cycles are ignored
   * - ``tone_first``
     - in
     - 1
     - ``smp_clk``
     - as ``tone_i``
     - this valid sample is element 0
   * - ``lrx_data``
     - in
     - 4
     - ``lrx_clk``
     - in 4.5 max, 1.5 min, pin
     - link receive nibble, MSB first
   * - ``lrx_frame``
     - in
     - 1
     - ``lrx_clk``
     - as ``lrx_data``
     - high for the 32 nibbles of a frame
   * - ``ltx_data``
     - out
     - 4
     - ``smp_clk``
     - out 5.0 max, 0.0 min, mean. Within 0.4 of ``ltx_clk`` at the pins
     - link transmit nibble, from a register
   * - ``ltx_frame``
     - out
     - 1
     - ``smp_clk``
     - as ``ltx_data``
     - high for the 32 nibbles of a frame
   * - ``ltx_clk``
     - out
     - 1
     -
     -
     - ``smp_clk`` forwarded with the transmit data
   * - ``wgt_data``
     - out
     - 32
     - ``core_clk``
     - out 4.3 max, 0.0 min, mean
     - corrected weight {I[15:0], Q[15:0]}, signed
   * - ``wgt_elem``
     - out
     - 5
     - ``core_clk``
     - as ``wgt_data``
     - element of the weight
   * - ``wgt_beam``
     - out
     - 3
     - ``core_clk``
     - as ``wgt_data``
     - beam of the weight, 0 to 7 in order within a record
   * - ``wgt_last``
     - out
     - 1
     - ``core_clk``
     - as ``wgt_data``
     - beam 7, last weight of the record
   * - ``wgt_valid``
     - out
     - 1
     - ``core_clk``
     - as ``wgt_data``
     - a weight is offered. All ``wgt_*`` outputs hold while ``wgt_valid``
       is high and ``wgt_ready`` low
   * - ``wgt_ready``
     - in
     - 1
     - ``core_clk``
     - in 4.3 max, 0.0 min, mean
     - the weight is accepted in a cycle with both high
   * - ``host_awvalid``, ``host_awaddr[15:0]``
     - in
     - 1, 16
     - ``ctl_clk``
     - in 7.7 max, 0.0 min, mean
     - AXI4-Lite write address (byte address, bits [1:0] ignored)
   * - ``host_awready``
     - out
     - 1
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - write address accepted, high together with ``host_wready``
   * - ``host_wvalid``, ``host_wdata[31:0]``, ``host_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``ctl_clk``
     - in 7.7 max, 0.0 min, mean
     - write data and strobes
   * - ``host_wready``
     - out
     - 1
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - write data accepted
   * - ``host_bvalid``, ``host_bresp[1:0]``
     - out
     - 1, 2
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - write response, OKAY (0) or SLVERR (2)
   * - ``host_bready``
     - in
     - 1
     - ``ctl_clk``
     - in 7.7 max, 0.0 min, mean
     - write response taken
   * - ``host_arvalid``, ``host_araddr[15:0]``
     - in
     - 1, 16
     - ``ctl_clk``
     - in 7.7 max, 0.0 min, mean
     - read address
   * - ``host_arready``
     - out
     - 1
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - read address accepted
   * - ``host_rvalid``, ``host_rdata[31:0]``, ``host_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - read data and response. Data is 0 with SLVERR
   * - ``host_rready``
     - in
     - 1
     - ``ctl_clk``
     - in 7.7 max, 0.0 min, mean
     - read data taken
   * - ``host_irq``
     - out
     - 1
     - ``ctl_clk``
     - out 7.7 max, 0.0 min, mean
     - interrupt, high level, from a register

All outputs except ``ltx_clk`` and ``scan_out`` come straight from a
register. The block has no AxPROT ports and ignores address bits [1:0].

Samples and weights
~~~~~~~~~~~~~~~~~~~

The tone port carries one element per cycle with ``tone_valid`` high,
elements in order, and ``tone_first`` on element 0. Cycles with
``tone_valid`` low are ignored, ``tone_first`` included. Counting starts at
the first ``tone_first`` after ``CTRL.run`` is set, and that epoch only
primes the accumulators. A ``tone_first`` on a sample whose element count is
not 0 restarts counting the same way.

The weight port delivers each record as 8 weights, beams 0 to 7 in order,
with ``wgt_last`` on beam 7. Records leave in the order in which they were
written, which within an epoch is the dump order kS mod N given in the plan.
The outputs hold while ``wgt_valid`` is high and ``wgt_ready`` low. The latency
from a record's write to its weights is given in the plan (section Record
to weight latency).


Registers
---------

Registers are 32-bit words at byte addresses. Unlisted bits read 0 and
ignore writes. A register read returns its value at the ``ctl_clk`` edge
at which the access starts (section AXI ordering). Values that come from
smp are copied by a status handshake about every 100 ns and are at most
about 130 ns old. Values marked core are sampled directly from core
registers.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5053_0320
     - [31:16] 0x5053, [15:8] version, [7:0] N (0x20). The version is 3
       from release 1.6 and 2 in releases 1.3 to 1.5, which read
       0x5053_0220 (section The ID's version)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] run (correlator and sample counter), [1] loop_enable, [2]
       set_select, [3] link_enable, [11:8] epoch_code, L = 16 << code.
       Codes 13 to 15 read back as written and act as 12
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0008
     - [0] active_set (core), [1] set change pending (core, set_select
       differs from active_set), [2] weight write buffer busy (core), [3]
       smp configuration pending (from a ``CTRL`` or ``NCO_STEP`` write,
       or a ctl or smp reset, until smp holds the values), [4] a good frame
       with echo valid received since the smp reset, a measurement or not,
       [5] loop settings pending (core, the ``LOOP_GAIN`` fields or
       ``CTRL.loop_enable`` differ from the core's copy. The copy loads at
       each element-0 take and, from release 1.6, in every cycle while the
       block is stopped and drained. Always 0 in release 1.0)
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] epoch dropped, [1] link measurement, [2] history epoch complete.
       An event in the same cycle as its clear wins
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] as ``IRQ_STATUS``. ``host_irq`` is high one ``ctl_clk``
       cycle after any enabled status bit is set
   * - 0x0014
     - ``NCO_STEP``
     - RW
     - 0
     - [31:0] NCO phase step per valid sample (2^32 is one turn)
   * - 0x0018
     - ``LOOP_GAIN``
     - RW
     - 0x0000_0602
     - [3:0] kp_shift, [11:8] ki_shift
   * - 0x001C
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] epochs dropped since the smp reset, saturating at 65,535
   * - 0x0020
     - ``LINK_RTT``
     - RO
     - 0
     - (T4 - T1) - (T3 - T2), low 32 bits, in sample cycles
   * - 0x0024
     - ``LINK_OFFSET``
     - RO
     - 0
     - (T2 - T1) - (T4 - T3), low 32 bits, signed
   * - 0x0028
     - ``LINK_COUNT``
     - RO
     - 0
     - [15:0] measurements since the smp reset, wrapping
   * - 0x002C
     - ``TIME_LO``
     - RO
     - 0
     - sample counter [31:0]. The read copies counter [47:32] of the same
       sample into ``TIME_HI``
   * - 0x0030
     - ``TIME_HI``
     - RO
     - 0
     - [15:0] counter [47:32] as captured by the last ``TIME_LO`` read
   * - 0x0034
     - ``HIST_PTR``
     - RO
     - 0
     - [10:0] ring address of the slot that the next epoch will use (core)
   * - 0x1000 + 8e
     - ``LOOP_LO[e]``
     - RW
     - SRAM
     - [31:24] freq[7:0], [23:0] phase of element e. A read loads the whole
       64-bit word into the staging register. A write sets staging [31:0]
   * - 0x1004 + 8e
     - ``LOOP_HI[e]``
     - RW
     - SRAM
     - [31:16] ref_phase, [15:0] freq[23:8]. A read returns staging [63:32] as
       last loaded. A write sets staging [63:32] and commits the staging word to element e
   * - 0x2000 + 4a
     - ``WGT[a]``
     - RW
     - SRAM
     - nominal weight {I[15:0], Q[15:0]} at a = {set, beam[2:0],
       element[4:0]}, a from 0 to 511. Writes are posted
   * - 0x4000 + 4a
     - ``HIST[a]``
     - RO
     - SRAM
     - history word {err[23:8], phase'[23:8]} (error and phase after the
       update) at ring address a, 0 to 2047

Loop state, weights and history are SRAM contents, which no reset changes
and which power up unknown. The host must write the loop state of each
element and the weight sets in use before it sets run. The history ring holds
floor(2048/N) slots of N words, 64 epochs at N = 32. Where N does not
divide 2,048 the last words are not written (2,040 to 2,047 at N = 24).


Host accesses
-------------

The ID's version
~~~~~~~~~~~~~~~~

``ID[15:8]`` gives the version of the block's function as software sees
it. It changes when the behaviour at the registers changes, and not for a
new layout or a change that keeps every port cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Release
     - Version
     - What it means to software
   * - 1.0
     - 1
     - Loop settings apply record by record (the record rule). ``STATUS``
       bit 5 always reads 0
   * - 1.1, 1.2
     - 1
     - Loop settings apply to whole epochs (the epoch rule), with ``STATUS``
       bit 5 high while a new setting waits for the next element-0 take
   * - 1.3 to 1.5
     - 2
     - The epoch rule, as in 1.1 and 1.2
   * - 1.6, 1.7
     - 3
     - The epoch rule while the correlator runs. While it is stopped and
       drained, the copy follows the registers, so ``STATUS`` bit 5 falls
       without a take and a setting written then applies at once (section
       Loop settings while stopped)

Versions 2 and 3 differ only while the block is stopped, and software reads
the difference from ``ID[15:8]`` directly. A driver that clears
``loop_enable`` and waits for bit 5 to fall before it commits loop words
can do so on version 3 whether ``run`` is set or not. On versions 1 (from
release 1.1) and 2 it must not wait with ``run`` at 0, since bit 5 then
stays high until the next element-0 take, and it commits instead once the
records in flight have left the weight port.

Version 1 covers both rules, so a driver that must know the rule on a
version 1 block tells them apart by ``STATUS`` bit 5. With ``run`` at 0, it
writes ``LOOP_GAIN`` with a value other than the one it reads, reads
``STATUS``, and writes the old value back. Bit 5 reads 1 on releases 1.1
and 1.2, since no take comes to apply the new value, and 0 on release 1.0.
Writing the old value back leaves bit 5 as it was before the probe. A driver written
for the epoch rule can also simply wait for bit 5 to fall after each
setting change: on release 1.0 the bit is already 0, so the wait ends at
once, and the setting applies record by record as that release documents.

AXI ordering
~~~~~~~~~~~~

The slave handles one transaction at a time, and each response belongs to
its request.

* A write starts only when ``host_awvalid`` and ``host_wvalid`` are both
  high, so AW and W may come in either order or together.
  ``host_awready`` and ``host_wready`` rise together, after both valids are
  seen.
* When a read and a write are both waiting, they alternate. After a write
  the read goes first, and after a read the write goes first. After a ctl
  reset the write goes first.
* A register access starts at the first ``ctl_clk`` edge at which the idle
  slave samples its valid (both valids for a write) and the access has the
  turn. Its ready is high from that edge, so the master sees it at the next
  edge, and sees its response from the edge after, held until taken.
* A window access (loop, weights, history) gets its ready only when the
  core has taken it, and its response after the owner's answer. A window
  access that waits (a second posted weight write, or a commit to an element
  in flight) holds all later transactions behind it, register accesses
  included.

SLVERR
~~~~~~

An access answered with SLVERR changes nothing and reads 0, except a loop
commit or a weight write caught by a core reset after its SRAM pins were
loaded, which is written whole.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Addresses
   * - write with ``host_wstrb`` other than 0xF, to any address
     - all
   * - write to a read-only register
     - ``ID``, ``STATUS``, 0x001C to 0x0034
   * - address outside the map
     - 0x0038 to 0x0FFF, 0x2800 to 0x3FFF, 0x6000 to 0xFFFF
   * - loop window with e >= N
     - 0x1000 + 8N to 0x1FFF
   * - write to the history window
     - 0x4000 to 0x5FFF
   * - window access accepted and then caught by a core reset
     - 0x1000 to 0x5FFF

Loop state and the staging register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host reaches the 64-bit loop word of an element through one staging
register, which serves all elements. To read a word, read ``LOOP_LO[e]`` and
then ``LOOP_HI[e]``. The first read captures the whole word, so the two
halves always come from one state. To write a word, write ``LOOP_LO[e]``
and then ``LOOP_HI[e]``. The second write commits all 64 bits in one SRAM
write, so neither side ever sees a torn field. The staging register is not
per element. A ``LOOP_LO`` read between the two writes replaces the staged
low half, and the element committed is the one addressed by the
``LOOP_HI`` write.

The ``u_loop`` port serves, in this order of priority, the datapath's
write-back, the datapath's read and the host. An element is in flight from
the cycle in which its record is taken until its write-back pins are
loaded (9 cycles later).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - host commit to an element in flight
     - held until the write-back is loaded, then written. The host's 64
       bits replace the update in full
   * - host commit and a take of the same element in one cycle
     - the take goes first. The record reads the old word and the commit
       follows its write-back
   * - host commit before the take
     - the record uses the host's word
   * - host ``LOOP_LO`` read during an update
     - returns the word from before or after the write-back, never a mix
   * - host accesses to different elements
     - order is free. Each takes a free port cycle

A ``LOOP_LO`` read waits at most 2 busy port cycles and a commit about 11
cycles. ``LOOP_HI`` reads and ``LOOP_LO`` writes touch only the staging
register and are answered in the next core cycle. The datapath writes back
phase and frequency only (bit mask), so the reference phase changes only by
a host commit. With ``loop_enable`` at 0 nothing is written back.

``LOOP_GAIN`` and ``CTRL.loop_enable`` sit in the ctl domain. From release
1.1 they apply to whole epochs. The core keeps a copy of ``kp_shift``,
``ki_shift`` and ``loop_enable``, loaded at the take of each element-0
record, and each record takes its settings from that copy at its state
capture (take + 3, or take + 4 when its loop read is deferred). Every record
of an epoch is therefore filtered and written back (or not) with one
setting, the one that the registers held at the take of the epoch's element
0. A write changes the register at the ``ctl_clk`` edge that starts the
transfer, before its response, and a core register that samples it at that
same edge still sees the old value. ``STATUS`` bit 5 is high from the edge
after such a write until the next element-0 take loads the copy, and reads
0 again from the ctl edge after that take. From release 1.6 the copy also
loads while the block is stopped and drained, as the next section gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - gain or ``loop_enable`` write before the core edge of an element-0
       take
     - that record and the rest of its epoch use the new value
   * - gain or ``loop_enable`` write at that edge or after it
     - the whole epoch uses the old value, and the new one applies from the
       next element-0 take. ``STATUS`` bit 5 stays high until then
   * - records of two epochs in flight in a drain (the epoch's last record,
       element (N-1)S mod N, taken 8 cycles before element 0 of the next
       epoch)
     - each uses its own epoch's settings, since the last record captures
       them before the next take loads the copy
   * - gain or ``loop_enable`` write while an element's commit is held
     - no interaction. The commit writes the host's 64 bits, whatever the
       gains
   * - ``LOOP_GAIN`` write while the block is stopped and drained (release
       1.6)
     - the copy loads the new value at the next core edge. A ``STATUS`` read
       that starts after the write returns bit 5 at 0
   * - ``CTRL`` write with run 0 while the block is stopped and drained
       (release 1.6), such as clearing ``loop_enable``
     - the write makes the configuration pending (``STATUS`` bit 3) at its
       ctl edge, which ends the following. The copy loads the new value once
       the handshake has completed, the count has reached 12 again and the
       block is still drained. Bit 5 is high until then
   * - gain or ``loop_enable`` write while the block is stopped but the
       count is below 12 or a record is still in the read side or before
       its state capture (release 1.6)
     - the copy loads when the count reaches 12 with the block drained.
       Records captured before then use their epoch's copy, and an element-0
       take in that time loads the copy as always. Bit 5 is high until the
       copy loads
   * - ``CTRL`` write with run 1 while the copy follows (release 1.6)
     - the write makes the configuration pending at its ctl edge, and the
       copy loads for the last time at that edge with the values from before
       the write. A ``loop_enable`` change in the same write, and any setting
       written later, applies from the next element-0 take, which is that of
       the first admitted epoch after the priming one. Bit 5 is high until
       then

To commit loop words by hand, the host clears ``loop_enable``, waits for
``STATUS`` bit 5 to read 0, and then writes the words, whether the
correlator runs or not. With ``run`` at 1, bit 5 falls after the next
element-0 take, and the records of the epoch that was running when
``loop_enable`` was cleared write back until then. When the same ``CTRL``
write also clears ``run``, or ``run`` is already 0, bit 5 falls once the
block is stopped and drained. With nothing in flight that is at most about
0.24 us after the write at either grade (the handshake, then the wait of 12
core cycles). Bit 5 shows only that a setting differs from the copy, so
clearing ``run`` alone, with ``loop_enable`` left at 1, never raises it and
says nothing about the records in flight. An element-0 record that the
correlator drops with its whole epoch loads nothing.

Releases 1.1 to 1.5 load the copy only at element-0 takes. With no records
arriving (``run`` at 0, or every epoch dropped) a change waits and bit 5
stays high, so a host that stops the correlator on those releases must not
wait for bit 5, and commits once the records in flight have left the weight
port.

Release 1.0 applied the settings record by record: a record used
``loop_enable`` as it stood at its take and the gains as they stood at its
second filter cycle (take + 9). A write that landed inside an epoch then
split it between the old and the new setting.

Loop settings while stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 the copy also follows the registers while the block is
stopped and drained, so ``STATUS`` bit 5 falls without an element-0 take.
With ``CTRL.run`` at 1 the epoch rule above is unchanged, cycle for cycle.
The core evaluates four terms in every core cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Holds in a core cycle when
   * - stopped
     - ``STATUS`` bit 3 is 0 and ``CTRL.run`` is 0, which means that the smp
       side holds run 0, or the core's synchronizer shows the record writer
       down (smp reset)
   * - waited
     - the count is 12. The core counts consecutive cycles in which it sees
       the block stopped, clears the count in any cycle in which it does
       not, and stops counting at 12
   * - read side idle
     - no SRAM read of the record FIFO is issued or about to be issued, no
       read is landing, and no record waits in the read side's output
       register. No read is issued while the writer is down or while the
       pointers are equal, so both cases are idle once nothing is
       outstanding
   * - estimator idle
     - no record lies between its take and its state capture

In a cycle in which all four hold, the copy loads from the registers at the
next core edge, and bit 5 reads 0 from the first ctl edge after that. While
they go on holding, the copy loads in every cycle, so a setting written then
applies at once. A ``CTRL`` write is sent to smp and makes the
configuration pending, so a ``loop_enable`` change waits for the handshake
and the count (see the table of requests that meet above). Setting ``run``
makes the configuration pending at the write, with bit 3 high, which ends
the following at once. The first epoch after ``run`` rises only primes, as
before. Every record of an admitted
epoch is therefore still filtered and written back with one setting, since
the copy follows only when no record of the stopped epoch can still reach
its state capture.

The rule needs ``smp_clk`` running, as the configuration handshake does. If
``smp_clk`` stops before the smp side takes run 0, the handshake never
completes, bit 3 stays high, the writer is never seen down, and bit 5 stays
high until the clock runs again. After a ``CTRL`` write that clears ``run``,
``smp_clk`` must keep running until 8 smp cycles after a ``STATUS`` read
returns bit 3 at 0.

The count has no reset of its own. A core reset loads the copy in every
cycle, as in earlier releases, and the count goes on through it while the
ctl registers show the block stopped. A ctl reset makes the configuration
pending, so the block is not stopped and the count clears until the
handshake has completed again. An smp reset takes the writer down, so the
block counts as stopped during it, and bit 5 falls during the reset once
the writer has been seen down for 12 core cycles and the block has drained.
When the core sees the writer up again the following ends, because the
smp reset has made the configuration pending until the handshake completes
after it. With ``run`` at 0 the copy then follows again once the count has
reached 12, so bit 5 falls after a short smp reset too.

The wait
^^^^^^^^

The count covers the last record that the correlator dumps as it stops. Let
E0 be the ``smp_clk`` edge at which the smp side takes run 0. The dump
scheduler decides a dump from run as it stood before that edge, so it can
still register a dump at E0. The record then passes the correlator's table,
product, mixed and record registers, the record writer's output register
and the SRAM pin register of the FIFO's write side, and the write pointer
advances at E0 + 7 smp cycles, which is 70 ns at 10.0 ns. The core's
two-stage synchronizer shows the Gray pointer at most 3 core cycles after
that, counting one extra cycle for the first stage to resolve. With T the
core period, the read side sees the record no later than E0 + 70 + 3T.

The smp side toggles the handshake's acknowledge at E0 as well. It reaches
ctl through a two-stage synchronizer, so bit 3 falls no earlier than one
ctl period (2T) after E0. An extra resolution cycle there only makes it
later. The core counts its first stopped cycle at the next core edge, at
E0 + 3T at the earliest. With a wait of W, the copy loads no earlier than
the core edge W cycles after that first count, and the read side must
already show the record in the cycle before that edge:

::

    (W - 1)T + 3T >= 70 + 3T,  so  W >= 70/T + 1

.. list-table::
   :header-rows: 1

   * - Grade (MHz)
     - T (ns)
     - 70/T + 1
     - least W
     - W used
     - margin
   * - 117.5
     - 8.51
     - 9.23
     - 10
     - 12
     - 2 cycles, 17.0 ns
   * - 125
     - 8.0
     - 9.75
     - 10
     - 12
     - 2 cycles, 16.0 ns

The times are taken as continuous, so the clock-to-output and setup times
at the edges need no term of their own. With W = 12 the seven smp cycles
may take up to 11T, so the rule holds for an ``smp_clk`` period of up to
12.5 ns at 125 MHz and 13.3 ns at 117.5 MHz. Any converter clock near
100 MHz is far inside that, and the testbench runs ``smp_clk`` at 9.995 ns.

Weights, the posted write buffer and the active set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each record's 8 weights are read from ``u_wgt`` in one burst of 8
consecutive cycles, from the address set {active_set, beam, element}. The
``u_wgt`` port serves, in this order of priority, the start of a burst, the
burst, the retire of the posted write, and a host read. A host access uses
an idle cycle, one with no burst and no reset.

A host write to ``WGT[a]`` goes into a one-entry posted buffer and is
answered at once (OKAY) when the buffer is empty. The buffer retires into
``u_wgt`` in the first idle cycle after that. A second write waits until
the first has retired and is then accepted. A host read is issued only when
the buffer is empty, so a read of an address that was just written returns
the posted word, and a read always returns the latest accepted write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - posted write and a burst of the same record
     - bursts are not interrupted, so a record's 8 weights come from one
       state. A write retired in cycle c is seen by the bursts that start
       in c+1 or later
   * - host write while ``wgt_ready`` is low
     - retires in the first idle cycle, at the latest once the line buffer
       is full, because the core side then stops between records and
       ``u_wgt`` is idle
   * - host write during a drain after a stall
     - the buffer retires when the drain ends, since the bursts are back to
       back, or in the idle cycle between the bursts of two records of one
       element. The wait is bounded by the stall plus the drain, which lasts
       at most about 3,600 cycles with the records that arrive during it
       (plan, section Weight throughput). A second write waits that long for
       its response
   * - host read during a drain
     - issued when the drain ends or in such an idle cycle, answered 3 cycles
       after issue

``CTRL.set_select`` requests a weight set. The active set changes only at
the burst of an element-0 record (an epoch boundary), and only when the
request differs from the active set and the posted buffer holds no write
accepted before the request changed. Such a write holds the change to a
later epoch boundary, after it has retired. A write accepted after the
request does not hold it. The new set applies from the element-0 burst on,
so a whole epoch is read from one set. ``STATUS.active_set`` gives the set
in use and ``STATUS`` bit 1 shows a change still pending. Either set may be
written at any time.

History ring
~~~~~~~~~~~~

The estimator writes one history word per record at ring address
slot·N + element, and the slot advances at each element-0 record. Host reads
of ``HIST[a]`` use cycles without a history write and are answered 3 cycles
after issue, so a read returns the word before or after a write to the same
address, whole. The ring is overwritten after floor(2048/N) epochs.
``IRQ_STATUS`` bit 2 is set when the last element of an epoch in dump order
((N-1)S mod N, element 23 at N = 32) has been written. Until the next
epoch's element 0 is written, the slot of that complete epoch starts at
``HIST_PTR`` - N, modulo the ring's floor(2048/N)·N words.


Resets
------

Each domain's raw reset is taken through a synchronizer of its own, so its
assertion and its release are both synchronous, and the domain's clock must
run while it is low. A domain's SRAM enables are blocked one cycle before
its other registers are cleared, and the SRAM contents survive any reset.
No port accepts a transfer while the logic behind it is in reset.
``wgt_valid`` stays low during a core reset, the AXI readies stay low
during a ctl reset, window accesses wait during a core reset, and samples
and link frames are ignored during their domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset alone
     - Stored words and counters
     - Records and weights in flight
     - Host accesses
     - Link frames
   * - core
     - SRAM contents kept. A write whose pins were loaded completes whole.
       A posted weight write not yet retired is lost, although it was
       answered OKAY. ``active_set`` returns to 0 and a pending change
       applies at the first epoch boundary. ``HIST_PTR`` returns to 0 and
       the next epoch uses slot 0. The staging register clears. The loop
       settings' copy holds the registers as they stand when the reset
       ends (release 1.1)
     - Records in the FIFO are discarded, and so are the estimator and
       weight pipelines. ``wgt_valid`` falls and a partly delivered record
       ends without ``wgt_last``. A loop write-back not yet loaded is lost
       whole. The correlator drops and counts each epoch that starts while
       the core is down, and the first record afterwards is element 0 with
       gap 31, which reloads the loop phase of each element
     - A window access issued but not yet taken is issued again after the
       reset and answered normally. One taken but not answered gets SLVERR.
       New window accesses wait, register accesses go on. No false
       history interrupt
     - not affected
   * - ctl
     - Registers return to their reset values. The loop staging register
       is kept. Status registers read 0 until the first copy after the
       release. The core sees set_select at its reset value at once, and
       loop_enable and the gains at their reset values from the next
       element-0 take (release 1.1; at once in 1.0), with ``STATUS`` bit 5
       high until then. From release 1.6 they
       also apply once the handshake has sent run 0 and the block has
       stopped and drained, if that comes first. smp receives
       run 0, link_enable 0, code 0 and step 0 by the handshake, so the
       correlator and the sample counter stop
     - Records already written are processed. Those of the current epoch
       keep its loop settings and write back if loop_enable was 1, and from
       the next element-0 take nothing is written back, since loop_enable
       is 0 (in 1.0 write-back stopped at once). A set change back to set 0
       is pending if set 1 was active
     - The transaction in progress is dropped without a response, and the
       master must be reset with ctl. A window write caught by a ctl reset
       before its response may or may not be written, and is written whole.
       An answer still due from the core is dropped, and the first access
       after the reset waits for it
     - A frame in progress finishes, and no new frame starts once
       link_enable 0 has reached smp
   * - smp
     - Accumulators, NCO, slot counters, sample counter, sequence number,
       ``DROP_COUNT``, ``LINK_*`` and ``TIME_*`` clear (as seen from the
       next status copy). The configuration is sent again after the
       release, with ``STATUS`` bit 3 high meanwhile. From release 1.6 the
       block counts as stopped while the core sees the writer down, so
       ``STATUS`` bit 5 can fall during the reset (section Loop settings
       while stopped)
     - Samples and records in the correlator are lost, and records in the
       FIFO not yet read are discarded. A record already offered to the
       estimator stays valid. After the release the correlator waits for
       ``tone_first`` with run high, primes one epoch, and its first record
       is element 0 with gap 31
     - not affected. No false interrupt
     - A frame at the pins is cut short. Received frames whose strobe rose
       before the release are dropped. The first frame after the release
       has sequence 0, and echo valid 0 unless a good frame whose strobe
       rose after the release has arrived. Measurements resume once four
       frames have been loaded
   * - lrx
     - nothing outside the receiver
     - not affected
     - not affected
     - The frame being received is lost, and the next one if its strobe
       rose before the release. Pending echo and measurements are kept

Resets of several domains together end as each would alone, and the record
FIFO restarts only when both its sides are up. The window handshake between
ctl and core is on a combined reset of both domains.

Each raw reset must stay low for at least the length below, with its clock
running. The record FIFO sets the core figure, because the writer must
freeze its pointer and the reader's synchronizers must hold that value
before the reader takes it. The others are the synchronizer's four
cycles, which cover the crossings that the reset touches. The minimum is
set in cycles of the reset's own clock at both grades, so its length in
nanoseconds and in other clocks' cycles depends on the grade.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Grade (MHz)
     - ns
     - core cycles
     - ctl cycles
     - smp or lrx cycles
   * - ``core_rst_n``
     - 8 core cycles
     - 117.5
     - 68.08
     - 8
     - 4
     - 6.8
   * -
     -
     - 125
     - 64.0
     - 8
     - 4
     - 6.4
   * - ``ctl_rst_n``
     - 4 ctl cycles
     - 117.5
     - 68.08
     - 8
     - 4
     - 6.8
   * -
     -
     - 125
     - 64.0
     - 8
     - 4
     - 6.4
   * - ``smp_rst_n``
     - 4 smp cycles
     - 117.5
     - 40.0
     - 4.7
     - 2.35
     - 4
   * -
     -
     - 125
     - 40.0
     - 5.0
     - 2.5
     - 4
   * - ``lrx_rst_n``
     - 4 lrx cycles
     - 117.5
     - 40.0
     - 4.7
     - 2.35
     - 4
   * -
     -
     - 125
     - 40.0
     - 5.0
     - 2.5
     - 4

A reset takes effect at the registers at the fourth of its own edges that
samples the raw reset low, and ``quiesce`` ends one edge after the
registers are released. An access in the first cycle after a reset's
release is served normally.
