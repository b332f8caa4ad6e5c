Corwen-SCH interface
====================

Corwen-SCH is the egress link-sharing scheduler of the DPU. It keeps a class tree of 4 ports, 256 tenants and
``LEAVES`` leaf classes, takes backlog events and departure reports, and issues at most one grant per cycle of
``clk`` (1.19 GHz). Configuration, state and counters are reached over an AHB-Lite slave on ``hclk`` (400 MHz,
asynchronous to ``clk``). This page gives what is seen at the ports and registers, fully enough to verify the block
from. ``LEAVES`` is 1,024 in this implementation (the design plan gives the reason), and tenant ``t`` owns leaves ``t * LEAVES/256`` to
``(t + 1) * LEAVES/256 - 1``.

Ports
-----

============================ ===== ===== ======= ===================================================
Port                          Dir   Bits  Clock   Use
============================ ===== ===== ======= ===================================================
``clk``                       in    1     ..      core clock, 840 ps
``rst_n``                     in    1     async   core reset, active low
``hclk``                      in    1     ..      fabric clock, 2.5 ns
``hresetn``                   in    1     async   fabric reset, active low
``event_valid``               in    1     clk     backlog event offered
``event_ready``               out   1     clk     backlog events are accepted
``event_data``                in    16    clk     backlog event
``depart_valid``              in    1     clk     departure report present
``depart_data``               in    32    clk     departure report
``pause``                     in    4     clk     one bit per port, high while the port is paused
``grant_valid``               out   1     clk     a grant is presented
``grant_data``                out   14    clk     the grant
``grant_credit``              in    1     clk     one credit returned in each cycle it is high
``hsel`` ... ``hready``       in          hclk    AHB-Lite slave inputs
``hrdata``, ``hreadyout``,    out         hclk    AHB-Lite slave outputs
``hresp``
``scan_en``                   in    1     ..      scan shift enable, 0 in functional mode
``scan_in``                   in    16    ..      scan chain inputs
``scan_out``                  out   16    ..      scan chain outputs
============================ ===== ===== ======= ===================================================

All ``clk`` inputs are sampled on the rising edge of ``clk``. All ``clk`` outputs come from registers through one gate
each, which forces them to their reset values from the assertion of ``rst_n`` (see Resets), and so do ``hreadyout``
and ``hresp`` with ``hresetn``.
In the timing statements below, "edge ``t``" is a rising edge of ``clk``, and a value "after edge ``t``" is the
value that a register holds from edge ``t`` to edge ``t + 1``.

Fields
~~~~~~

==================== ========= ===================================================================
Field                 Bits      Meaning
==================== ========= ===================================================================
event leaf            [10:0]    leaf index
event backlogged      [11]      1 when the leaf's queue became non-empty, 0 when it emptied
event reserved        [15:12]   not read
report leaf           [10:0]    leaf index of the granted leaf
report length         [24:11]   frame length in bytes, 0 when the granted leaf had no frame
report backlogged     [25]      1 when the leaf's queue is non-empty after the granted frame left
                                (after an empty grant: at the grant). The source may take it at any
                                moment from the grant to the report.
report reserved       [31:26]   not read
grant leaf            [10:0]    leaf index
grant port            [12:11]   port of the leaf's tenant
grant borrowed        [13]      1 when the leaf was overlimit and the grant borrows from an ancestor
==================== ========= ===================================================================

A leaf index at or above ``LEAVES`` in an event or a report is ignored. ``grant_data`` is 0 in every cycle in which
``grant_valid`` is 0.

Normal operation
----------------

Start-up
~~~~~~~~

After ``rst_n`` is released, an initialization pass runs for 256 cycles. It writes every leaf and tenant state word
to its initial value (average idle 0, last departure 0, undertime 0, aged 1) and every leaf and tenant configuration
word to 0. Port state and configuration are registers and take the same values at reset. Software then writes the
configuration over AHB and sets ``CTRL.enable``. The block is *running* while the initialization pass is done and
``CTRL.enable`` is 1, and ``event_ready`` is high exactly while it is running. ``rst_n`` clears ``CTRL.enable``.

In the cycle in which ``event_ready`` rises, every backlogged flag and newer-event mark is cleared and the credit counter is loaded with
``CREDIT_INIT``. No grant is decided on flags held before this clear. The rise of ``event_ready`` therefore marks the
point from which the event source must report every non-empty queue again, and from which the credit source restarts
with no credit owed.

A configuration word of all zeros has a zero inverse rate and idle bounds of 0, so an unconfigured class has band 0,
may not borrow and is underlimit. The exception is a write of ``TIME`` that moves the time base back: from the class's
first departure after it, the class is overlimit until the sweep sets its flag again.

Backlog events
~~~~~~~~~~~~~~

An event is accepted at an edge at which ``event_valid`` and ``event_ready`` are both high. It sets or clears the
leaf's backlogged flag one edge later. A departure report's backlogged bit is applied to the same flag with the same
delay, straight from the report's input register, whatever the estimators are doing. When an event and a report name
the same leaf at the same edge, a set wins over a clear.

A report can describe the queue as it stood up to 64 cycles before it arrives, so each leaf also has a newer-event
mark, which tells that an event has set the flag since the leaf's last grant:

============================================= ==========================================================
Taken                                          Effect one edge later
============================================= ==========================================================
event, backlogged 1, at edge ``t``             sets the flag and the mark
event, backlogged 0, at edge ``t``             clears the flag and the mark
grant to the leaf presented after edge ``t``   clears the mark, unless an event of the leaf taken at edge
                                               ``t`` sets it
report, backlogged 1, at edge ``t``            sets the flag
report, backlogged 0, at edge ``t``            clears the flag while the mark, as it stood after edge ``t``,
                                               is clear, and leaves the flag otherwise
============================================= ==========================================================

A report that is older than a later event therefore never clears the flag that the event set. The flag then stays
set until the leaf is granted again, and that grant's report, or a later event, decides it.

The block keeps no count of frames. A leaf stays eligible while its backlogged flag is set, so it is granted until
the backlogged bit of its report reaches the flag, and the grants after the first may find its queue empty. The
source answers each grant to an empty queue with a report of length 0, which changes only the flag. A leaf with one frame that is the only eligible leaf of the highest band therefore takes every grant for
``D + 3`` cycles, where ``D`` is the source's delay from grant to report, and only the first of them carries the
frame. Revision A keeps the event and report formats as they are (the design review, case S3).

Departure reports
~~~~~~~~~~~~~~~~~

A report is taken at every edge at which ``depart_valid`` and ``event_ready`` are both high. A report offered while
``event_ready`` is low is dropped, with its backlogged bit. A report of length 0 changes only the backlogged flag. A
report of length ``L`` > 0 updates the estimators of its leaf, the leaf's tenant and the tenant's port, counts one
departure and ``L`` bytes for that port, and is timestamped with the value ``T`` of the time base at the edge at
which it was taken.

The source must report the departure of every grant within 64 cycles of the grant. This bound sets the longest AHB
wait below.

Estimator arithmetic
~~~~~~~~~~~~~~~~~~~~

Each class ``x`` (a leaf, a tenant or a port) has a configuration and a state:

================= ======= =====================================================================
Item               Bits    Meaning
================= ======= =====================================================================
``invrate``        u12.12  cycles per byte, unsigned with 12 fraction bits
``minidle``        s15     lower bound of the average idle time, in cycles
``maxidle``        s15     upper bound of the average idle time, in cycles
``avgidle``        s15     average idle time, in cycles
``last``           u24     time base at the class's last departure
``undertime``      u24     time base at which an overlimit class may send again
``aged``           1       the last departure is older than a quarter of the time-base wrap
================= ======= =====================================================================

The weight ``w`` (0 to 7) is one per level, from ``CTRL``. A departure of length ``L`` at time ``T`` computes, in
order, with two's-complement arithmetic wide enough that nothing overflows before the clamp::

    elapsed  = (T - last) mod 2^24                 unsigned, 24 bits
    tx       = (L * invrate) >> 12                 unsigned, floor
    idle     = aged ? maxidle : elapsed - tx       signed
    avg      = avgidle + ((idle - avgidle) >>> w)  signed, arithmetic shift (floor)
    avg      = avg > maxidle ? maxidle : avg
    avg      = avg < minidle ? minidle : avg       the lower bound wins if the bounds cross
    passed   = aged or ((T - undertime) mod 2^24) < 2^23
    owed     = passed ? tx : ((undertime - T) mod 2^24) + tx
    recover  = tx + (2^w - 1) * (-avg)             signed
    under    = avg >= 0 and passed
    offset   = under ? recover : max(recover, min(owed, 128 * tx))
    offset   = min(offset, 2^22)                   signed, below 0 when avg > 0
    avgidle' = avg
    last'    = T
    undertime' = (T + offset) mod 2^24
    aged'    = 0

Departures of one class are applied in the order in which their reports were taken, each on the state that all
earlier departures of that class left, including a departure in the cycle just before. The new ``under`` becomes the
class's underlimit flag.

``recover`` is the delay after which the next departure brings the average back to 0, as class-based queueing sets
it (Floyd and Jacobson, Link-sharing and Resource Management Models for Packet Networks).
``owed`` charges each frame of a class whose undertime has not passed in full at the class's rate, from that
undertime on. The departures that the pipeline lets through after a class has gone over its limit, up to 75 of them,
are then paid for at every weight, so a class that may not borrow and is always backlogged departs on average at most
once every ``tx`` cycles. The charge is capped at 128 frame times, so that a class that has borrowed waits at most
that long for its own rate once its ancestors can no longer lend. The stored undertime outlives a change of the class's
configuration word, so a class whose rate is raised still waits out what it owed at its old rate, at most 128 of its
old frame times and at most 2^22 cycles.

Reactivation and aging
~~~~~~~~~~~~~~~~~~~~~~

A leaf or tenant whose underlimit flag is 0 is overlimit. Once ``(now - undertime) mod 2^24`` is below ``2^23``, its
undertime has passed, and the sweep sets its underlimit flag. The sweep reads state words only in cycles in which the
estimators leave a bank's read port idle, unless a visit has waited 16 cycles (see Requests that meet). A leaf or
tenant whose undertime has passed is made underlimit within ``17 * (n + 2)`` cycles while the intake queue has a free
entry at each visit of its bank that is forced, and within ``89 * (n + 2)`` cycles in any case, where ``n`` is the
number of overlimit classes in its state bank, unless it departs meanwhile. A sweep result for a class that has a departure in
the estimator pipeline is dropped, and the class is visited again later. The four ports are checked in every cycle,
and a port whose undertime has passed is made underlimit within 8 cycles, unless it departs meanwhile. A port check
that meets a departure of the port in flight may act or be dropped, and the departure's result wins.

Every leaf and tenant state word is also visited for aging, on a schedule that TIME writes do not move. Leaf ``l`` is
entry ``l div 16`` of leaf state bank ``l mod 16``, and tenant ``t`` is entry ``t div 2`` of tenant state bank
``t mod 2``. The visits of entry ``n`` (0 to 127) of every bank fall due at edge ``E + 258 + 8192 * n`` and again every
``2^20`` cycles, where ``E`` is the edge at which the core leaves reset, so every word is visited once every ``2^20``
cycles. A visit reads its word at the first edge after it falls due at which the bank's read port is free, at the
17th edge at the latest while the intake queue has a free entry, and within 88 edges in any case. In a bank with overlimit classes, a reactivation
visit that already waits for the port goes first.

A word whose ``(now - last) mod 2^24`` is ``2^22`` or more when it is visited gets ``aged = 1``, so that its next
departure takes ``idle = maxidle``. A reactivation visit marks an old word as an aging visit does. The visit writes
this mark at the first edge, two or more after its read, at which no departure writes the bank and no bus read of the
same word holds the mark off (see Requests that meet). A departure of the class before then drops the mark, since it
makes the word new. A port is aged in the same way, checked in every cycle.

Eligibility and selection
~~~~~~~~~~~~~~~~~~~~~~~~~

Each leaf has a backlogged flag, an underlimit flag, a band (0 to 3) and a may-borrow flag. After ``rst_n`` every
underlimit flag is 1 and every other flag is 0. Each tenant has an
underlimit flag, a may-borrow flag and a port (0 to 3). Each port has an underlimit flag and a paused flag, which is
``pause[p]`` as sampled at the last edge. The band, may-borrow and port flags are copies of the configuration words.
A leaf is eligible when::

    backlogged and not paused[port]
      and (leaf underlimit
           or leaf may-borrow and tenant underlimit
           or leaf may-borrow and tenant may-borrow and port underlimit)

where tenant and port are the leaf's tenant and that tenant's port. A grant to a leaf that is eligible only through
its may-borrow flag has the borrowed bit set.

Band 0 has the highest priority. The grant presented after edge ``t`` goes to a leaf that was eligible in the flags
as they stood after edge ``t - 2``, in the highest band that had an eligible leaf then. Within a band, grants rotate
over the band's leaves in ascending index order, wrapping from the highest index to 0: each grant goes to the first
eligible leaf after the band's last granted leaf. The grant presented after edge ``t`` follows that rotation exactly,
whichever groups the leaves lie in, when the set of eligible leaves of the band being served was the same after each
of edges ``t - 5`` to ``t - 2``. A single eligible leaf then receives every grant. After a change of that set, a grant
may go to any leaf of the band that was eligible after edge ``t - 2``, and a leaf may receive two grants in a row. A
cycle may pass without a grant although an eligible leaf exists only when that set changed at one of edges ``t - 4``
to ``t - 2``.

A grant is presented only while the block is running, the credit counter is above zero and no withheld grant is due.

Credits
~~~~~~~

The credit counter is 8 bits. Each grant decrements it, and each cycle with ``grant_credit`` high increments it two
edges later: ``grant_credit`` is sampled at edge ``t``, and the counter changes at edge ``t + 1``. A grant presented
after edge ``t`` needs the counter, as it stood after edge ``t - 1``, to be above zero. A grant and a returned credit
in one cycle leave the counter unchanged. The counter saturates at 255. Credits returned while ``event_ready`` is low
are not counted. ``CREDIT`` reads the counter.

Latency
~~~~~~~

Without contention, the flags reach the grants with these delays, counted from the edge at which the input was
sampled to the first grant that is decided with the change:

=================================== ============
Change                               First grant
=================================== ============
backlog event, report backlogged     after edge t + 3
``pause``                            after edge t + 2
estimator result of a report         after edge t + 11
sweep reactivation                   not fixed, within the reactivation bound
=================================== ============

Each cycle that a report waits in the intake queue adds one cycle to its estimator result. The limit of the
requirements is 12 cycles.

Pause
~~~~~

Grants presented after edges ``t`` and ``t + 1`` may still go to port ``p`` when ``pause[p]`` is first sampled high
at edge ``t``. From the grant after edge ``t + 2`` on, no grant goes to port ``p`` while ``pause[p]`` stays high.
Grants already presented are not recalled.

AHB-Lite slave
--------------

The slave takes 32-bit, word-aligned single transfers (``hsize`` = 2). Each beat of a burst (``SEQ``) is taken as a
single transfer, and ``BUSY`` gets a zero-wait OKAY. It decodes the address on the ``hclk`` side.
An access to an unmapped address, a write to a read-only register, any other ``hsize`` and a misaligned address end
with the two-cycle ERROR response at once. ``hresp`` is 1 only during an ERROR response. ``hrdata`` holds the data of
the last completed read, and 0 after ``hresetn``.

Accesses to ``ID`` and ``AHB_STATUS`` end with no wait state. Every other access needs the core. The ``hclk`` side
passes it to the core through a four-phase request and acknowledge handshake, with address and data held stable, and
the core works accesses one at a time in the order the bus gave them. A write ends on the bus as soon as the
handshake has taken it, and the core does it later. On the bus a write takes one wait state when the handshake of the
previous access has returned to idle, two or three right after a read, and more while a previous write has not
finished. A read waits for the core's data, so a read that follows a write to the same word returns the new value.
While the core is in reset or its initialization pass, an access that needs the core ends with ERROR, and so does an
access in flight when ``rst_n`` is asserted, unless its last data-phase cycle begins at the first rising edge of
``hclk`` after the assertion or earlier. Such an access ends OKAY, a read with the word's data, and such a write may
be lost with the reset.

Every access that needs the core ends within 64 cycles of ``hclk``, whatever the departure load, provided that the
source keeps the 64-cycle report bound.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Reserved bits read 0 and are not written.

================= ============= ====== ================================================================
Address           Name          Access Contents
================= ============= ====== ================================================================
0x0000            ID            RO     0x4353_0001, on the ``hclk`` side
0x0004            AHB_STATUS    RO     [0] core ready (the core is out of reset and initialized), on the
                                       ``hclk`` side
0x0010            CTRL          RW     [0] enable (reset 0), [6:4] leaf weight (reset 4), [10:8] tenant
                                       weight (reset 4), [14:12] port weight (reset 4)
0x0014            STATUS        RO     [0] initialization done, [1] running, [4:2] intake queue entries
                                       in use, [7] paused grant (stepping B, cleared by the read; 0 in
                                       revision A)
0x0018            CREDIT_INIT   RW     [7:0] credit counter start value (reset 32)
0x001C            CREDIT        RO     [7:0] credit counter
0x0020            TIME          RW     [23:0] time base. ``rst_n`` clears it, and it counts every cycle from
                                       the edge ``E`` at which the core leaves reset, initialization
                                       included, so a report taken at edge ``E + n`` carries
                                       ``T = (n - 1) mod 2^24``. A write loads it, and it counts on from
                                       there.
0x0024            COUNT_CLEAR   WO     a write of any value clears every counter. Reads return 0.
0x0100 + 8p       PORT_CFG      RW     port p configuration word, p = 0 to 3
0x0200 + 8p       PORT_STATE    RO     port p state word
0x0300 + 16p      GRANTS        RO     grants to port p, wrapping
0x0304 + 16p      DEPARTURES    RO     reports of nonzero length for port p, wrapping
0x0308 + 16p      BYTES         RO     sum of those reports' lengths, wrapping
0x2000 + 8t       TENANT_CFG    RW     tenant t configuration word, t = 0 to 255
0x2800 + 8t       TENANT_STATE  RO     tenant t state word
0x4000 + 8l       LEAF_CFG      RW     leaf l configuration word, l below ``LEAVES``
0x8000 + 8l       LEAF_STATE    RO     leaf l state word
================= ============= ====== ================================================================

Each 64-bit word is reached as two registers, the low half at the word's address and the high half 4 bytes above.
Reads return the stored bits. A write of a low half of a leaf, tenant or port configuration word goes into one
holding register shared by all configuration words, and a write of a high half stores the whole word, with the low
half from the holding register. The holding register is in the core. ``rst_n`` clears it, and ``hresetn`` leaves it
as it is. The flag copies (band, may-borrow, port) follow when the word is stored.

Configuration word:

========== ========= ============================================================
Bits        Field     Meaning
========== ========= ============================================================
[23:0]      invrate   u12.12 cycles per byte
[25:24]     band      leaf: band. tenant: port. port word: stored, unused
[26]        borrow    leaf and tenant: may-borrow. port word: stored, unused
[31:27]     ..        reserved
[46:32]     minidle   s15
[47]        ..        reserved
[62:48]     maxidle   s15
[63]        ..        reserved
========== ========= ============================================================

State word (read only):

========== ============
Bits        Field
========== ============
[14:0]      avgidle
[38:15]     last
[62:39]     undertime
[63]        aged
========== ============

Requests that meet
------------------

============================================ =========================================================================
Case                                          Outcome
============================================ =========================================================================
Event and report backlogged bit, one leaf,    set wins over clear. At different edges, the later one wins.
one edge
AHB write and a departure on one              the departure uses the old word if its report was taken before the core
configuration word                            took the write, and the new word if taken 64 or more cycles of ``clk``
                                              after the write ended on the bus. Between the two, either, and a
                                              departure never sees a mixture of the two words.
AHB read and departures of one state word     the read returns the word as some departure left it. Which one is free.
Sweep visit and a departure, one class        the estimator's result wins. A sweep result for a class with a
                                              departure in flight is dropped.
AHB access or sweep visit on a busy bank      it takes the bank at the 17th edge after it asked for it, while the
                                              intake queue has a free entry. The report that needed the bank waits in
                                              the queue, so no departure writes the bank at the 7th edge after the
                                              take, and the grant presented after the second edge after the take is
                                              withheld. An access that waits when a visit takes the bank in this way
                                              takes it in the visit's place, and the visit takes it at the next edge.
                                              While the queue is full at the 17th edge, no grant is presented from
                                              then until the take. Every grant is reported within 64 cycles, so the
                                              reports stop, the queue drains and the take follows within 88 edges of
                                              the request.
AHB read and an aging mark of one state word  the core holds the read from the edge at which it asks for the bank to
                                              the edge at which the read takes it. No mark of that word is written at
                                              those edges after the first, so the read returns the word without a mark
                                              that it holds off, and the mark follows. The edge at which the core asks
                                              is not visible at the ports, but on a busy bank it lies 19 edges before
                                              the edge after which the grant is withheld.
Aging mark on a bank that the estimators      the mark waits for a cycle in which no departure writes the bank. After
write in every cycle                          16 cycles the report of that cycle waits in the intake queue, and one
                                              grant is withheld, so that such a cycle follows. A departure of the
                                              class meanwhile drops the mark.
``grant_credit`` and a grant in one cycle     the counter is unchanged.
``pause`` and grants in flight                grants up to edge ``t + 1`` may still go to the port (see Pause).
COUNT_CLEAR and a counted event, one cycle    the clear wins, and the event is not counted.
TIME write and departures                     reports taken after the core did the write carry the new time.
CTRL weight write and departures              a departure in flight when the core does the write uses either weight.
                                              Reports taken 16 or more cycles after it use the new one.
CTRL.enable cleared while running             grants and event acceptance stop at once, and reports from then on are
                                              dropped with their backlogged bit, as while not running.
============================================ =========================================================================

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock domain, so the
logic leaves reset at the second rising edge of its clock after the reset input rises.

A reset of ``clk`` alone (``rst_n``) stops grants, drops departure reports, holds ``event_ready`` low, clears
``CTRL.enable`` and every register of the core, and starts the initialization pass when it ends. From the assertion
itself, not from the next edge, ``event_ready`` and ``grant_valid`` are 0 and ``grant_data`` is 0, so no event, report
or credit is taken at an edge at which ``rst_n`` is low. ``AHB_STATUS.core_ready`` reads 0 from the assertion until the
initialization pass has ended again, and an AHB access that needs the core ends with ERROR over that time, except as
the AHB-Lite slave section allows for an access whose last data-phase cycle has begun. The credit counter and
backlogged flags restart when software sets ``CTRL.enable`` again.

A reset of ``hclk`` alone (``hresetn``) returns the AHB side to idle and aborts the transfer on the bus. ``hreadyout``
is 1 and ``hresp`` 0 from the assertion. A core access that the core had taken is finished by the core with exactly the
address, data and direction that the bus gave, because the held words have no reset. Its acknowledge is not passed to
any later access: the AHB side starts a new request only after the core has ended the old one. The core's read data
has no reset either, and stays as it is until the next access ends. A write that the bus had ended before the reset is
done. The first transfer accepted after the reset is one whose address phase ends at the third rising edge of
``hclk`` after ``hresetn`` rises, or later. Transfers before that are ignored, with ``hreadyout`` high.

During either reset, no port accepts a transfer.

Stepping B
----------

Stepping B is revision A with the two changes below. Everything else in this specification holds for both. The
changes ship as patches to revision A's RTL and testbench under eco/stepping_b, which make applies to a copy of the
sources, and the layout of stepping B is revision A's routed layout changed in its metal alone (Design plan, Stepping
B).

Wire-rate length
~~~~~~~~~~~~~~~~

Each report's length counts 20 more bytes, for the preamble and the inter-frame gap on the wire. A report of length
``L`` > 0 computes, for its leaf, its tenant and its port::

    tx       = (((L + 20) mod 2^14) * invrate) >> 12

in place of the line of Estimator arithmetic, and all the rest as there. Lengths up to 16,363 bytes give no wrap. A
report of length 0 still changes only the backlogged flag. ``DEPARTURES`` and ``BYTES`` count the reports and sum
their lengths ``L``, without the 20 bytes, as in revision A.

Paused-grant flag
~~~~~~~~~~~~~~~~~

``STATUS`` gains bit [7], the paused-grant flag, which reads 0 in revision A. The grant presented after edge ``t``
to port ``p`` sets the flag at edge ``t + 2`` when ``pause[p]`` was sampled high at edge ``t``: a grant that is
presented while its port is paused. The paused grant is registered at edge ``t + 1`` and reaches the flag one edge
later. By the Pause rules, these are the grants after edges ``t`` and ``t + 1`` when ``pause[p]`` is first sampled
high at edge ``t``.

A read of ``STATUS`` reports the grants that set the flag. Unless ``rst_n`` clears them first, each grant is reported
by exactly one read whose data reaches the bus. A read's data reaches the bus when its data phase ends at a rising edge of ``hclk`` at which
``hresetn`` is high. The core takes the flag into a read of ``STATUS`` when it takes the read, and clears the flag,
unless a grant sets it at the same edge, which wins. If a fabric reset aborts the read, so that its data does not
reach the bus, the grants that it carried set the flag again at the edge at which the core takes its next access, of
any kind, and the next read of ``STATUS`` returns them.
``rst_n`` clears the flag and the grants of a read in flight, and no read reports them.

When the core takes a read of ``STATUS`` is not visible at the ports, so a grant to a paused port that meets a read
of ``STATUS`` is reported by that read or by the next one whose data reaches the bus. A write to ``STATUS`` ends with
ERROR on the ``hclk`` side and does not reach the flag.

The core decodes a read of ``STATUS`` for the flag from address bits [15:13], [9:8] and [4:2] alone (0, 0 and
``101``), which no other mapped word matches. Every other address that the decode takes (0x0034 or 0x1C14, for
example) is unmapped, and unmapped addresses never reach the core. The ``hclk`` side ends such an access with the
two-cycle ERROR response, as it does any misaligned access or one with another ``hsize``, and ``hrdata`` keeps the
data of the last completed read (0 after ``hresetn``). The flag is therefore neither read nor cleared by any access
but a word read of ``STATUS`` at 0x0014.
