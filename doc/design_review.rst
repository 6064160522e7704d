Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set
of cases came from a later reading of the plan. A third set came from tests at the ports of the built design. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as ``bench:test=<case>`` of the partition
bench (``group``) or the top bench (``top``). Model tests are in ``model/tests``.

First review
------------

==== ========================================== ========= ============================================ ==========================================
Item Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================================
R1   No store at the top for the records of     serious   Records go out as a row header, pulled from  top: stall; group: stall3 (``est_ready``
     lines in flight; either the header carries           a three-line queue in each partition; an     low across lines while updates continue)
     the wrong line or ``est_ready`` stalls the           update is complete when its record enters
     updates past 128 cycles                              the queue
R2   Mean removed from one operand only: a ramp serious   Mean of the reference line removed from both model: ramp at zero shift;
     100 to 140 scores +5,900 higher at lag +4            operands                                     group: estimator
R3   A mean line interval hides margin and      minor     Figures are the most cycles from the first   group: workload (``line_cycles``);
     fails on latency jitter                              to the last word of a line or row, with the  top: workload (``row_cycles``)
                                                          output always ready
R4   Window and bank argument fail above 9 lags minor     The correlator sums by reference position    ``make bench-lags13``: the partition bench
                                                          and holds two reference words per beamlet    on a copy built with ``LAGS`` = 13
                                                          at any ``LAGS``
R5   A line with no usable measurement still    serious   Measurement-valid rule, predict-only         model: dark line, flat line, first line;
     updated both filters (divide by zero,                filters, flagged record, initial state at    group: estimator, reset; four-state
     unknown filter state)                                each sub-field, defined divider result for   simulation
                                                          a zero divisor
R6   After a core reset the partitions could    serious   Equal stages for all streams, the reset and  top: resetline, framing
     lock onto different lines                            the ``cfg_`` bus; the assembler waits for
                                                          all four and checks the sub-field flag
R7   A one-line stall used the next line's      serious   Per-slot estimate sets (see case 3 below);   group: stall1, stall3; top: stall
     estimate; a two-line stall overwrote                 an overrun sends fill words and is counted
     unread pixels
R8   A reset on one side corrupted the          serious   Bundled registers without reset, request     top: reset_core, reset_reg, reset_both
     register handshake's data                            synchronizer outside the core reset, ack     (each reset in each phase of a read and a
                                                          cleared only after the request is seen low   write, first access after each reset),
                                                                                                       registers
R9   Peak fit and summed positions did not      serious   Edge peaks fitted through the edge and its   model: shifts +/-3.6 and +/-4.0;
     follow ``LAGS``                                      inner neighbours and clamped; positions H to group: estimator
                                                          511-H summed
R10  Partition macro pins on the wrong side     serious   Macros mirrored with pins toward the spine   partition placement run and picture
                                                          side, a 10 um channel, M6 tracks reserved
R11  Partition area and die height had no       serious   Partition carried at about 4,500 um2 of      trial synthesis and first placement
     margin                                               cells, outline fixed from trial synthesis    (runs/)
R12  Port budget split left the slack outside   minor     200 ps inside for inputs, 300 ps for         flat timing per port group
     the partition                                        outputs; LVT or SLVT port registers          (``make flat-timing``)
R13  Locked cell counts are twice the           none      Kept; the project's cell-count report holds  cell-count report at each synthesis
     estimates                                            the design to its estimates
==== ========================================== ========= ============================================ ==========================================

Second reading
--------------

==== ========================================== ========= ============================================ ==========================================
Case Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================================
1    A line-to-line estimate never removes the  serious   Filters estimate the line-to-line change;    model: steady drift and brightness drift;
     accumulated drift of a sub-field (a drift            the resampler applies the totals since the   group: estimator
     of 1 pixel per line stays displaced by               sub-field's first line (shift sum, gain
     N-1 pixels)                                          product)
2    Restarting the row-buffer parity after an  serious   Parity alternates on every line and restarts top: oddsubfield
     odd sub-field overwrites the row being               only at reset; each pixel line carries its
     read                                                 first-of-sub-field flag
3    After a stall the resampler corrects a     serious   One estimate set per line slot; the          group: stall1; top: stall
     line with the next line's estimates                  resampler reads the set of the slot it
                                                          rebuilds
4    A longer stall overwrites a line that the  serious   Each slot records its line number; every     group: stall3
     resampler has not started, and its mixed             line overwritten before it is fully sent is
     words go out as valid                                sent as fill in line order and counted
5    The three-line record queue overflows in a serious   A line that finds no room is dropped whole   group: stall3; top: stall
     long stall and misaligns later headers               and replaced by eight fill records in its
                                                          place
6    A brightness change on a ramp biases the   serious   Every lag sums the same reference positions  model: brightness change on a ramp;
     peak (lag 1 wins at zero shift with a 10%            and shifts the current pixel, so the offset  group: estimator
     brighter line)                                       adds the same term to every lag
==== ========================================== ========= ============================================ ==========================================

Faults found at the ports
-------------------------

==== ========================================== ========= ============================================ ==========================================
Case Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================================
7    One stream loses the 512th word of a       serious   A misaligned row keeps its first lines only  top: lostend
     sub-field's last line; the rows take that            when one of them started later than a line
     partition alone for a whole sub-field and            that is not first, by the counts of line
     the other three lose 8 lines each                    starts that the partitions accepted; the
                                                          partition stays in step
8    65,536 lines pending in a stall wrap the   serious   17-bit counts; the backlog limit of 65,535   ``make bench-backlog``
     resampler's counts, and the owed lines               lines stated for both ports
     are never sent
9    A backlog of more than 64 lines overwrites serious   The numbers of sub-field-start lines wait in group: history
     the first flags of lines not yet begun               a queue of 64 until their lines begin
10   One stream's last line of a sub-field      serious   As case 7: the partition's line at the       top: missend
     comes without its line start; the rows               sub-field start is not first but started
     pair that partition two lines ahead, and             later, so the row takes all four, and the
     the other three lose 8 lines each                    partition runs a line out of step until the
                                                          next one
11   Two streams miss the line starts of two    serious   As case 7: the two partitions' counts stay   top: twostreams
     lines; with a first line kept for one row            below the others' until the others' first
     at most, the rows never realign and the              lines arrive, so their first lines are kept
     other two lose a line in every row                   for two rows and the rows realign at the
                                                          sub-field start
12   One stream misses a line start, or loses   serious   As case 7: scan order is taken from the line top: stallmiss, stallcut
     the 512th word of a sub-field's last line,           starts that the partitions accept, counted
     and a lossless mosaic_ready stall moves              in rounds, which output stalls and fill
     the cycles in which lines reach the row              lines do not move
     buffer; the rows pair that partition's
     lines with another scan line of the others
     for a whole sub-field
==== ========================================== ========= ============================================ ==========================================
