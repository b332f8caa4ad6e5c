Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the
plan alone. A second set of cases was later raised against the plan by reading it and the requirements, without
running anything. Each finding below was worked through against the plan, and the plan or the specification now
carries its fix. The last column names the bench run (``+test=NAME`` in design.json) or the layout run that covers
it. Where that run has not been made yet, the column says so.

First review
------------

===== ========================================== ======== ============================================== ============================
Case   Failing case                              Severity Fix                                             Covered by
===== ========================================== ======== ============================================== ============================
R1     Leaves 3, 5 and 12 of one group are the    high     A group that won the cycle before grants       ``rotation``, ``pick``
       only eligible band-0 leaves. Port 1                 whichever registered leaf comes first after
       pauses, and the stale pair (3, 5) gives             the leaf just granted, in circular order.
       leaf 5 every grant.
R2     Leaves 24 to 31 of tenant 3 depart at      high     The departure time of every in-flight          ``estimator``
       cycles 1,100 to 1,107. Only average idle            departure of the same class (E1 to E8)
       is forwarded, so the tenant's elapsed               replaces the stored last departure.
       time is 254 instead of 43.
R3     At line rate with 64-byte frames the       high     A departure whose words are all in flight      ``ahb``
       tenant configuration bank is read every             skips its read. An access that has waited 16
       cycle, and an AHB access waits as long as           cycles takes the bank, the report waits in
       traffic lasts.                                      the intake queue and one grant is withheld.
R4     Leaves 0, 16, 32 and 48 keep leaf bank 0   medium   A sweep visit that has waited 16 cycles takes  ``sweep``
       busy, and overlimit leaf 64 is never                the bank, as in R3.
       reactivated.
R5     Leaf 100's sweep visit reads the word      medium   A sweep result for a class with a departure   ``sweep``
       before a departure changes it, and sets             in flight (E0 to E8) is dropped, and the
       it underlimit after the estimator has               estimator's write wins a flag written by both
       made it overlimit.                                  in one cycle.
R6     Nine facing pairs of register files need   high     Macros stand in vertical columns on the west   floorplan runs at both ends
       240.5 um, wider than the outline at any             and east edges, in facing pairs.               of ``LEAVES``
       ``LEAVES``.
R7     Four-band pickers in 32 groups need about  high     Each group finds its highest band first and    first synthesis, cells by
       130,000 cells.                                      keeps one first-two finder.                    unit
R8     With no traffic, the sweep reads every     high     The sweep runs only on banks with overlimit    ``idle`` and ``workload``
       bank and the pick registers load, 31 to             classes or due aging visits, and a group's     with the idle-power check,
       43% of full-load clock power.                       pick registers are gated while it has no       still missed (pending)
                                                           backlogged leaf.
R9     The SRAM read stage is 27 to 39 ps short   medium   Read data is registered in the pin channel     placed timing at SS, and
       at SS.                                              and the bank multiplexer takes the next        ``latency``
                                                           stage. The departure path is 11 cycles.
R10    A reset of ``clk`` alone strands queued    high     ``event_ready`` stays low through reset and    ``core_reset``
       leaves and owed credits.                            initialization, and its rise restarts event
                                                           reporting and credits.
R11    The 24-bit time base wraps after 14.1 ms,  high     The sweep ages every word well within a        ``aging``
       and a leaf that rests past it reads a               quarter of the wrap, and an aged word's next
       short elapsed time and falls overlimit.             departure takes idle as maxidle.
R12    A one-domain reset loses the handshake's   high     A four-phase handshake that both resets        ``core_reset``,
       phase, and a request taken before the               return to idle. The core takes no request      ``fabric_reset``
       reset is performed after it.                        until it has seen the request low after its
                                                           own reset.
===== ========================================== ======== ============================================== ============================

Faults found after release 1.0
------------------------------

Verification of release 1.0 found the faults below in its RTL and plan. The current RTL carries the fixes, and each
covering run fails on release 1.0's RTL.

===== ========================================== ======== ============================================== ============================
Case   Failing case                              Severity Fix                                             Covered by
===== ========================================== ======== ============================================== ============================
V1     A frame arrives while grants to the empty  high     A newer-event mark per leaf. A report's        ``stale_backlog``
       queue are in flight. Their reports, with            backlogged bit 0 clears the flag only while
       backlogged 0, clear the flag that the               no event has set it since the leaf's last
       frame's event set, and the frame waits.             grant.
V2     A rate-limited class that may not borrow   high     The undertime charges the frame in full,       ``rate_limit``,
       departs at twice its rate, and 15 times             carries what an undertime not yet passed       ``rate_limit_alone``
       when alone in its band.                             owes, and a class is underlimit only after
                                                           its previous undertime.
V3     A source that sends its reports at any     high     Grants stop while a take has waited 16         ``busy_bank``
       delay keeps the intake queue full, and an           cycles and the queue is full, so the reports
       access or visit never takes a busy bank.            stop and the queue drains.
V4     A class that departs in every cycle keeps  medium   No departure reuses the configuration word     ``config_reuse``
       reusing its old configuration word.                 in the cycle after a configuration write.
V5     The pins take a transfer at the edge       high     The pins and bus outputs are gated by reset    ``reset_outputs``
       after a reset's assertion.                          synchronizers, so they change at the
                                                           assertion.
V6     A core reset ends reads OKAY with cleared  high     The fabric side sees a core reset at once,     ``core_reset_ahb``,
       data, and a fabric reset changes the held           and the held words and the read data have no   ``fabric_reset_words``
       words under the core.                               reset.
V7     A fabric reset that aborts a read of       medium   In stepping B the core holds the grants that  ``paused_flag_reset``
       ``STATUS`` loses the paused-grant flag.             a read of ``STATUS`` returned until a record
                                                           on ``hclk``, taken into ``clk`` by two flops,
                                                           shows that the read's data reached the bus,
                                                           and gives them back to the flag at the next
                                                           access otherwise.
===== ========================================== ======== ============================================== ============================

Second set of cases
-------------------

===== ========================================== ======== ============================================== ============================
Case   Failing case                              Severity Outcome                                         Covered by
===== ========================================== ======== ============================================== ============================
S1     A report that still waits in the pipeline  high     Fixed. A report's backlogged bit goes from     ``backlog_race``
       clears the backlogged flag after a newer            the report's input register to the flag with
       event set it, and the leaf is never                 the delay of an event, and a set wins over a
       served again.                                       clear at one edge.
S2     Rotation over groups rather than leaves    high     Fixed. The band's pointer stays on a group     ``rotation``
       gives leaf 0, alone in its group, half of           while it has an eligible leaf after the leaf
       the grants against 64 leaves in the next            last granted there, so rotation runs over
       group.                                              leaves.
S3     An isolated band-0 frame is granted until  high     Not fixed in revision A. The event and report  ``frame_count``, listed in
       its report's result reaches the flags, so           formats stay as they are, and the interface    signoff/pending
       about 12 grants carry one frame and line            specification states the behaviour. A fix
       rate falls to about 433 Gb/s.                       needs a frame count in both formats, a
                                                           changed contract with the queue manager and
                                                           a count of grants in flight per leaf, about
                                                           60,000 cells (below).
S4     With a grant-to-report delay above about   high     Fixed. A forced access takes a bank only       ``ahb``, ``sweep``
       85 cycles, forced bank accesses fill the            while the intake queue has a free entry, and
       four-entry intake queue and a report is             the source must report each departure within
       lost.                                               64 cycles, from which the AHB bound follows.
S5     After a reset of ``clk`` alone, the flag   high     Fixed. The initialization pass clears the      ``core_reset``
       copies of band, may-borrow and port                 configuration words too, and ``event_ready``
       return to 0 while the configuration words           waits for ``CTRL.enable``, which ``rst_n``
       keep their values.                                  clears.
S6     After a reset of ``hclk`` alone, the       high     Fixed. The AHB side starts a request only      ``fabric_reset``
       acknowledge of an old access completes a            with the acknowledge low, and a core access
       new one.                                            whose request fell first is finished without
                                                           an acknowledge.
===== ========================================== ======== ============================================== ============================

Frame count (S3)
----------------

The backlogged bit of a report reaches the leaf's flag three edges after the report, not with the estimator result, so
with the source's report 6 cycles after its grant a lone band-0 frame takes 9 grants rather than 12. The bench run
``frame_count`` gives eight band-0 leaves one frame every 24 cycles against 64 backlogged band-3 leaves and measures
0.667 grants that carry a frame per cycle, about 533 Gb/s of the 800 Gb/s line rate (run record "Mutant survivors and
tenant aging", section Frame count).

A fix keeps two counts per leaf. The source reports each grant within 64 cycles, so up to 64 grants of one leaf are
in flight, which takes a 7-bit count. The event's four reserved bits can carry a frame count of up to 15, which takes
4 bits. Each leaf then needs:

============================================================ ========
Item                                                           Cells
============================================================ ========
11 scan flops                                                  11
up and down count of grants in flight, 3 cells per bit         21
loading the frame count from an event or a report              4
compare of the two counts into the eligibility term            10
grant and report enables from the leaf decoders                2
inverters after the kit's inverting flops, about 1 per flop    11
total per leaf                                                 59
============================================================ ========

For 1,024 leaves that is 1,024 x 59 = 60,416 cells. As a check, the status flags and the selector grew by
(156,000 - 99,800) / 1,024 = 55 cells per leaf between the trial syntheses at 2,048 and 1,024 leaves (the design plan,
Size), so the fix about doubles the logic kept per leaf. Synthesis would rise from 105,026 cells to about 165,000,
far beyond the 110,000 that a one-level sign-off fits on the build machine, and going below 1,024 leaves is outside
the requirements' range. Revision A therefore keeps the formats and states the behaviour in the interface
specification (Backlog events).
