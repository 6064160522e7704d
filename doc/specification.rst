Drift compensator specification
===============================

The drift compensator corrects the line-to-line shift and brightness drift of 32 electron beamlets and
assembles the corrected lines into mosaic rows. It is built in ASAP7 at 1.0 GHz as two levels. The hardened
partition ``beamlet_group`` serves eight beamlets and is placed four times (``u_group0`` to ``u_group3``).
The top ``drift_compensator`` holds the four partitions, the row buffer, the mosaic assembler and the register
block. Ports and registers are listed in the interface document (Drift compensator interface). This document
gives the behaviour, the arithmetic and the derived sizes. Every number here that a test needs is given once.

Line timing
-----------

A line is 512 pixels of each of eight beamlets. The detector stream of a partition delivers one 64-bit word every
eight cycles. Word x of a line holds pixel x of beamlets 0 to 7, beamlet b in bits 8b+7:8b. The 512 words of a line
take 4,096 cycles. The first word of the next line comes at least 136 cycles after the last word of a line, which is
a flyback of 128 cycles beyond the normal word spacing. The nominal line period is therefore 4,224 cycles. Words
must be at least eight cycles apart; the partition does not check the spacing. The four detector streams are in
lockstep, with their line starts in the same cycle at the pins.

Within a partition, line N is handled in three steps:

- During line N the line writer stores the words in slot N mod 3, and the correlator scores line N against line
  N-1, whose slot is (N-1) mod 3.
- In the flyback after line N the estimator fits each beamlet's peak and line-sum ratio and updates its filters.
  All eight updates complete within 128 cycles of the last word of the line, whatever the outputs do.
- During line N+1 the resampler rebuilds line N from its slot with the estimates of line N and sends the
  corrected pixels.

Lines are numbered from 0 at the first line start after a core reset. The number counts every line start,
including lines that are cut short.

Framing
~~~~~~~

``in_line_start`` marks the first word of a line. A line is complete after its 512th word.
``in_subfield_end`` is read only with the 512th word of a line and marks that line as the last line of its
sub-field. Elsewhere it is ignored.

- A word without ``in_line_start`` while no line is open is a stray word. It is dropped and counted. After a core
  reset no line is open, so every word before the first line start is dropped and counted.
- A word with ``in_line_start`` while a line is open cuts that line short after the words it has. The cut line
  still takes its slot and its place in the line sequence: its 512 output words are fill words and its records
  carry the bad-line flag. The new line starts with this word. Each cut line is counted.

Stray words and cut lines add to the one framing error count (``FRAMING_ERRORS``).

Successive line starts must be at least 16 words (128 cycles) apart, which is the time the estimator needs for a
line's updates. Line starts closer than that are a source fault outside this specification: the partition keeps
its line count, but the records and pixel words of the lines involved are not specified.

The first line after a core reset, and the first line after a line marked by ``in_subfield_end``, is the first line
of a sub-field.

Line memory
-----------

Six single-port 256 x 64 macros (``fakeram_256x64``) hold three slots of one line. A memory word holds eight
consecutive pixels of one beamlet (block k holds pixels 8k to 8k+7, pixel 8k+i in bits 8i+7:8i), so a slot holds
8 beamlets x 64 blocks = 512 words. Each slot has two banks, and the block's parity selects the bank. The macro of
slot s and bank k[0] is macro 2s + k[0], and the address is {b[2:0], k[5:1]}. Line N uses slot N mod 3.

Each macro runs a fixed eight-cycle access frame with one write cycle, one correlator read cycle and one resampler
read cycle. Every unit needs one access per eight cycles on average, so no unit waits for another. The line writer
gathers eight input words in a double-buffered 8 x 8 byte transpose buffer and writes one beamlet word per frame.
The macros hold no reset, and no macro word is read before it is written.

Correlator
----------

The correlator scores line N of beamlet b against line N-1 at ``LAGS`` lags. ``LAGS`` is a parameter of
``beamlet_group`` (odd, 7 to 13). It is 7 in this design: the trial synthesis gave about 52,000 cells per partition
at 9 lags, and 7 lags come nearest the estimate of 26,000 (runs/ has the counts). With H = (LAGS-1)/2, the lags run
from -H to +H and the capture range is +/-H pixels per line, so +/-3 pixels here.

With c[x] the current line and r[x] the reference line (line N-1), the positions P = H .. 511-H, their number
M = 512-2H and the reference sum over them B = sum of r[x] for x in P, the score of lag l is::

    s(l) = sum over x in P of c[x+l] * (M * r[x] - B)

The reference factor is the reference pixel less the exact mean of the reference over P, scaled by M, so it sums to
zero over P. The score therefore equals M times the score with that mean removed from both operands, without a
rounded mean. Every lag sums the same reference positions, and the current pixel is the one shifted. A constant
added to the current line, such as a change of brightness, adds nothing to any lag, and a brightness ramp adds no
lag-dependent bias. The reference factor fits in 18 signed bits and a score in 35 signed bits at any allowed
``LAGS``.

The correlator has ``LAGS`` multiply-accumulate lanes shared by the eight beamlets and 8 x ``LAGS`` accumulators. It
processes one pixel per cycle, pixel x of beamlet b in the b-th cycle after word x arrives. The score is summed by
reference position: when pixel j of the current line arrives, every term of reference position j-H is known, so the
correlator reads the reference line in order and holds two words of it per beamlet, the word being read and the
next one, at any ``LAGS``.

After a complete line whose reference line is not complete (the first line of a sub-field, or the line after a line
cut short), the correlator still delivers the scores of all eight beamlets, and every score is zero. A line cut
short delivers no scores.

The line writer keeps two sums of each beamlet: the line sum of all 512 pixels and the sum over P (17 bits each).

Estimator
---------

The estimator works on one beamlet at a time in beamlet order, in the flyback after each line. Its divides go
through eleven small iterative dividers that each form one quotient bit per cycle, which together take a divide
every cycle at far less area than one 16-stage pipeline of 38-bit stages.

Divider
~~~~~~~

The divider takes a dividend A and a divisor B, both unsigned 38-bit, and returns a 16-bit quotient::

    DIV(A, B) = floor(A * 65536 / B)   if A < B
    DIV(A, B) = 65535                  if A >= B   (this includes B = 0)

Three sets of three 20-bit units, one set for each beamlet modulo 3, form the line-sum ratio and the two Kalman
gains. Two 39-bit units form the fit. The fit needs only nine quotient bits, because
``t = (floor(512 |e - a| / (2p - a - e)) + 1) >> 1`` equals the t below exactly.

Measurement
~~~~~~~~~~~

For beamlet b after line N, with scores s(l), the current line sum C and the reference line sum R:

1. The peak lag L is the lag with the largest score. Among equal scores the lowest lag wins.
2. The fit centre is cc = clamp(L, -(H-1), H-1). A peak at an edge lag is fitted through the edge score and its two
   inner neighbours. With a = s(cc-1), p = s(cc) and e = s(cc+1), the fit denominator is D = a - 2p + e.
3. The peak is usable if D is negative, or if L is an edge lag whose score is above that of its inner neighbour
   (s(H) > s(H-1) or s(-H) > s(-H+1)). A sharp peak at the edge has no concave fit, and the edge lag is then the
   best estimate. A flat score set is never usable.
4. The measurement is valid (v = 1) if the reference line is complete, C is not zero, R is not zero and the peak is
   usable. The reference line is complete unless the current line is the first of a sub-field, or the reference
   line was cut short.
5. Shift measurement, in units of 1/256 pixel. If D is negative::

       q  = DIV(|e - a|, 2 * (2p - a - e))
       t  = (q + 128) >> 8                       (0 to 256)
       zs = 256 * cc + sign(e - a) * t

   sign(0) is +1, and zs lies within -256H to 256H. The fraction t saturates at one pixel, so a vertex beyond the edge lag gives the edge lag. If D is
   not negative, zs = 256 L.
6. Gain measurement, the ratio of the reference line sum to the current one in Q2.14::

       zg = DIV(R, 4 * C)

   It saturates at 65535 when R >= 4C.

When v = 0 the measurement is not used. A line that cannot give a measurement (the first of a sub-field, a cut
line, or one without a complete reference) needs no divides.

Filters
~~~~~~~

Each beamlet has two scalar Kalman filters, one for the shift and one for the gain. Each filter keeps an estimate
x of the line-to-line change and its variance P (16 bits, unsigned). The parameters Q (process noise), R (measurement
noise) and P0 (initial variance) of each filter are registers (interface document, partition registers). The shift
estimate xs is signed 20-bit in Q3.16 pixels, and the gain estimate xg unsigned 24-bit in Q2.22. The beamlet also
keeps the totals: the shift S in Q9.16 (signed, 26 bits) and the gain correction G in Q2.22 (unsigned, 24 bits).
The estimates carry eight more fraction bits than the measurements. The filter gain settles near 0.2, and with
measurement precision alone the rounded correction would stop two units short of a steady drift and leave a bias
that the totals integrate.

At the first line of a sub-field the filters load their initial state and do nothing else::

    xs = 0, Ps = P0s, xg = 2^22, Pg = P0g, S = 0, G = 2^22

At every other line, each filter first predicts and then, if v = 1, corrects::

    P'  = min(P + Q, 65535)
    K   = DIV(P', P' + R)                                  (Q0.16)
    if v = 1:
        x = x + ((K * (256 z - x) + 32768) >> 16)         (arithmetic shift)
        P = P' - ((K * P' + 32768) >> 16)
    else:
        P = P'

z is zs for the shift filter and zg for the gain filter. The totals follow the new estimates::

    S = clamp(S + xs, -2^25, 2^25 - 1)
    G = min((G * xg + 2^21) >> 22, 2^24 - 1)

The totals are the shift and the gain relative to the sub-field's first line, so a steady drift is removed in full.
With a drift of one pixel per line, xs settles within a few units of 2^16 and S grows by one pixel per line. Without
a measurement the filters only predict and the totals follow the last estimates. K depends only on P, so the estimator can compute both gains
of a beamlet before its scores are ready.

The parameters are read at each update. A ``cfg_`` write to a filter parameter waits (``cfg_done`` is held back)
while the estimator is updating, so the eight updates of a line use one set of parameters.

Records and estimate sets
~~~~~~~~~~~~~~~~~~~~~~~~~

Each update writes the beamlet's S[25:8] (Q9.8) and G[23:8] (Q2.14) into the estimate set of the line's slot, and sends a 32-bit estimate
record to the estimate queue. There is one set of eight (S, G) pairs per slot, so the resampler always uses the
estimates of the line that it rebuilds.

The record format:

========= ============ =====================================================================
Bits      Field        Meaning
========= ============ =====================================================================
31        valid        the line gave a measurement (v)
30        fill         the record stands for a record that found no room in the queue
29        first        the line is the first of a sub-field
28        bad          the line was cut short
27:16     gain         G[23:12], gain correction in Q2.10
15:0      shift        S[25:10], total shift in Q9.6, two's complement
========= ============ =====================================================================

A fill record is 0x40000000. Records of a line are sent in beamlet order.

Update timing
~~~~~~~~~~~~~

An update is complete when its filter state and estimate set are written and its record has entered the estimate
queue. The correlator delivers the last scores at most 16 cycles after the line ends. The Kalman gain and ratio
divides start the cycle after the line ends, and the fit divides as the scores arrive. A measured line's eight
updates then run on a fixed six-cycle schedule from 24 cycles after the line ends, through one shared multiplier,
and the eighth finishes 76 cycles after it. Lines without a measurement need no divides and update one beamlet
per cycle. At the pins this gives 81 cycles from the last word to the eighth record (partition bench, workload
run), against the limit of 128.

Estimate queue
--------------

The queue holds the records of up to three lines behind the ``est_`` port. A line is queued if, when its first
record is ready, fewer than three lines have records in the queue. The ``est_`` port's output register holds the
next two records, and a line leaves the queue when its eighth record enters that register. A line that finds no room has its eight records discarded and counted (``DROPPED_LINES``). The port
still sends eight fill records for it in its place. The port therefore sends exactly eight records for every line,
in line order, so that records and pixel lines stay paired. Queueing never delays an update.

Both ports keep every line while at most 65,535 lines have been started and not yet sent at the port. Within that
backlog the ``est_`` port sends fill records for each dropped line, and the pixel port sends each lost line as fill
words with its own first flag (Output stalls and overrun), so that records and pixel lines stay paired. The first
flags of the lines not yet sent are kept for up to 64 sub-field starts. Beyond 65,535 lines the pairing is lost, and
beyond 64 sub-field starts a lost line that starts a sub-field can be sent without its flag.

Resampler
---------

The resampler rebuilds lines in order, one beamlet at a time, and sends 512 words per line: beamlet 0 blocks 0 to 63,
then beamlet 1, and so on. A word holds eight consecutive output pixels of one beamlet, pixel 8k+i in bits 8i+7:8i.
``pix_line_end`` marks the 512th word of a line, and ``pix_line_first`` marks every word of a line that is the first
of its sub-field. The resampler starts line N only after the eighth update of line N.

For beamlet b with the estimate set of its line, Se = S[25:8] and Ge = G[23:8], the integer shift is n = Se >> 8
(arithmetic) and the phase is ph = Se[7:3] (0 to 31). Output pixel x is::

    q(i) = clamp(x + n + i, 0, 511)                     for i = -1, 0, 1, 2
    acc  = sum over i of h(ph, i) * p[q(i)]             (signed)
    y    = clamp((acc * Ge + 2^20) >> 21, 0, 255)       (arithmetic shift)

Source pixels beyond the line are the edge pixel. The coefficients are the Catmull-Rom cubic, h(ph, i) =
round(128 w_i(ph/32)) for i = -1, 1, 2 (half away from zero) and h(ph, 0) = 128 minus the other three:

===== ===== ===== ===== =====  ===== ===== ===== ===== =====
ph    h-1   h0    h1    h2     ph    h-1   h0    h1    h2
===== ===== ===== ===== =====  ===== ===== ===== ===== =====
0     0     128   0     0      16    -8    72    72    -8
1     -2    128   2     0      17    -7    66    77    -8
2     -4    127   5     0      18    -7    61    83    -9
3     -5    126   8     -1     19    -6    55    88    -9
4     -6    123   12    -1     20    -6    50    93    -9
5     -7    120   16    -1     21    -5    44    98    -9
6     -8    118   20    -2     22    -4    38    103   -9
7     -9    115   24    -2     23    -4    34    107   -9
8     -9    111   29    -3     24    -3    29    111   -9
9     -9    107   34    -4     25    -2    24    115   -9
10    -9    102   39    -4     26    -2    20    118   -8
11    -9    98    44    -5     27    -1    15    121   -7
12    -9    93    50    -6     28    -1    12    123   -6
13    -9    88    55    -6     29    -1    9     125   -5
14    -9    83    61    -7     30    0     5     127   -4
15    -8    77    66    -7     31    0     2     128   -2
===== ===== ===== ===== =====  ===== ===== ===== ===== =====

At S = 0 and G = 2^22 the line passes unchanged, so the first line of every sub-field is sent as received. A line
that was cut short is sent as 512 fill words. A fill word is zero.

A beamlet's output needs at most 64 source words, because its clamped sources lie in one run of blocks. The
resampler therefore reads one source word per frame, fetching the next beamlet's first words while it finishes the
current one, and sends a line in 4,096 cycles plus its pipeline.

Output stalls and overrun
~~~~~~~~~~~~~~~~~~~~~~~~~

When ``pix_ready`` stays low the resampler falls behind. Each slot records the number of the line written into it.
When the line writer starts line M in slot M mod 3, every line up to M-3 that has words not yet sent is lost. Its
remaining words, and the words of any later lost line that the resampler has not begun, are sent as fill words in
line order. Each lost line is counted once (``OVERRUN_LINES``). The words of a lost line that were in the pixel
port's output registers when line M started (the word presented and up to two behind it) are valid data, since they
were read before the slot was reused. Within the backlog limit (Estimate queue) the line count of the output
therefore equals that of the input.

With ``pix_ready`` high the resampler finishes line N at most 4,224 cycles after its last input word, and line N+3
starts at least 8,584 cycles after it. A stall of ``pix_ready`` of up to 4,224 cycles (one line period) in a
partition therefore loses nothing. At the top the row buffer holds one more line, so with full-length rows a stall
of ``mosaic_ready`` of up to 6,336 cycles (1.5 line periods) loses nothing. A stall of three line periods loses
lines.

Top
---

Stream pipeline
~~~~~~~~~~~~~~~

Each detector stream passes through two register stages from the south edge to its partition. The partitions'
reset and the ``cfg_`` bus go through the same two stages, so all four partitions leave reset in the same cycle
relative to their streams.

Line packers and row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition g serves beamlets 8g to 8g+7. Its line packer packs four pixel words (blocks 4j to 4j+3 of one beamlet, 32
pixels) into a 256-bit word, pixel 32j+i in bits 8i+7:8i. The row buffer has four ``fakeram7_256x256`` macros in two
pairs. Each packer writes each line to the pair after the one of its previous line, alternating from pair 0 after a
reset, across sub-field ends too. Beamlets 0 to 15 go to the west macro of a pair and 16 to 31 to the east macro. The
address is {B[3:0], j[3:0]} with B the beamlet number.

Each pair holds one line per partition. A packer may start a line in a pair only when the partition's previous line
there has been read by the assembler; until then it holds ``pix_ready`` low.

Mosaic assembler
~~~~~~~~~~~~~~~~

A row starts when all four partitions have a complete line in the row buffer. The assembler sends 16 header words,
then the row. Header word i holds the records of beamlets 2i (bits 31:0) and 2i+1 (bits 63:32), pulled from the four
estimate queues. The assembler takes each partition's eight records for its next row into a buffer of its own as
soon as they are presented, so the records of one more line per partition wait outside the queue, and a long stall
of ``mosaic_ready`` drops fewer lines than the queue's rule alone gives. ``mosaic_row_start`` marks the first header word, ``mosaic_header`` every header word and
``mosaic_row_end`` the last row word.

The row has ``ROW_LENGTH`` pixels (1 to 16,384), padded with fill pixels to whole words of eight. Column c is in word
c / 8, bits 8(c mod 8)+7:8(c mod 8). Each beamlet B has a first kept pixel F_B, a kept width W_B and a placement
column P_B (registers). The row is built in beamlet order, with end = 0 at the start::

    w = min(W_B, 512 - F_B),  src = F_B,  start = P_B
    if start < end:  cut = end - start;  src = src + cut;  w = max(w - cut, 0);  start = end
    columns start .. start+w-1 (those below ROW_LENGTH) take pixels src .. src+w-1 of beamlet B
    if w > 0:  end = start + w

Every other column holds ``FILL``. A row is at most 2,064 words (16 header words and 2,048 row words at full
width, 32 x 512 pixels). With ``mosaic_ready`` high a row of n words takes at most n - 1 + 128 cycles from its first
word to its last, and at most n - 1 + 640 cycles in a misaligned row or a row after one. An aligned row with the
default placement that follows an aligned row takes n - 1 cycles. The assembler sends a word every cycle except at
the boundaries between two beamlets' segments, and each of the at most 31 boundaries costs up to four cycles: a word
that holds pixels of both segments takes a cycle for each, and the next segment's first source words are read only
once the last ones of the segment before have been used. Packer writes win over the assembler's reads of the same
macro. When the lines of a row lie in different pairs of the row buffer, as in a misaligned row and in the rows after
one that kept lines, each of the four packers can write one line (128 words) into a pair that the row reads, which
adds up to 512 cycles.

Each line of a partition carries its first-of-sub-field flag. If the four lines of a row agree, the row is normal.
If they disagree, the row is counted as misaligned (``MISALIGNED_ROWS``). A misaligned row keeps its first lines when
one of them started later than one of its lines that is not first. It then takes only the partitions whose line is
not first, and the others keep their line for the next row, with their beamlets ``FILL`` in this row and fill records
in its header. Otherwise the row takes all four partitions.

The order in which lines started is taken from the line starts that the partitions accept at their inputs, which
output stalls and fill lines do not move. For each partition the assembler counts the lines started and not yet taken
by a row. Line starts are counted in rounds. A round closes, and its starts are counted, when every partition has
accepted a line start in it. A partition's second line start in a round closes the round without it and opens the
next. Of two lines in a row, the one whose partition has the smaller count started later. In lockstep streams a round
is one scan line. A stream whose line starts lag the others' by less than a line period is counted with them. A
missed line start on any stream is then counted as in lockstep, and so is an extra one on another stream, but an extra
line start on the lagging stream can be counted as an early start of its next line. The counts are exact while they
differ by fewer than 65,536 lines.

- A partition that missed a line start is a line short, so it reaches the first line of a sub-field one row early.
  That line is kept for one row, and the rows realign at the sub-field start.
- A partition with an extra line start is a line over. At the sub-field start the others' first lines are kept for
  one row, and the rows realign.
- A partition whose last line of a sub-field came without its line start missed the sub-field end and is a line
  short. At the sub-field start its line is not first but is the newer one, so the row takes all four partitions.
  The partition then runs a line out of step until its own first line, which is kept for one row at the next
  sub-field start.
- A partition whose last line of a sub-field was cut short or lost its last word missed the sub-field end but stays
  in step. At the sub-field start the row takes all four partitions.
- A partition one line out of step costs the others no line. A partition two or more lines short holds the others'
  packers past the lossless stall, so they lose lines as after an output stall of that length until the rows
  realign at the next sub-field start.

A write to a row-assembly register (``ROW_LENGTH``, ``FILL``, ``FIRST_B``, ``WIDTH_B`` and ``COLUMN_B``) waits
until the assembler is between rows, so every row uses one consistent set.

Register port
-------------

The register port is synchronous to ``reg_clk`` and uses a four-phase handshake (interface document). The
``reg_clk`` side captures a request into bundled registers (write flag, address, write data) and raises a request
level to the core. The core synchronizes it, performs the access once, places the read data in its bundled register
and raises an acknowledge level. The register side synchronizes the acknowledge, copies the read data to
``reg_rdata``, raises ``reg_ack`` and drops its request. The core drops its acknowledge only after it sees the
request low. The bundled registers have no reset, and the core's request synchronizer is not reset by the core
reset.

Clocks, resets and modes
------------------------

============ ============================================ ==============================================
Clock        Period                                       Source
============ ============================================ ==============================================
``clk``      1.0 ns in func, 5.0 ns in shift and capture  port ``clk``, south edge
``reg_clk``  10.0 ns in func, 5.0 ns in shift and capture port ``reg_clk``, west edge, asynchronous to clk
============ ============================================ ==============================================

The modes are func (``scan_enable`` and ``scan_mode`` low), shift (both high) and capture (``scan_mode`` high,
``scan_enable`` low). In shift and capture the tester drives both clocks in phase at 5.0 ns, so scan chains may
cross from one domain to the other and are timed as synchronous there.

``rst_n`` resets the core domain and ``reg_rst_n`` the register port domain. Both are asynchronous at the pins and
active low. Each goes through a two-stage synchronizer in its own domain, and all logic uses synchronous reset. In
scan mode the synchronizers are bypassed. Each partition receives the synchronized core reset after the two stages of
the stream pipeline and registers it again.

Core reset alone (``rst_n``):

- All core state returns to its reset value: line numbers, filters, queues, counters and registers. Memories keep
  their contents but are not read before being written again.
- No core port accepts a transfer while in reset: detector words are dropped, and ``mosaic_valid`` is low. After
  the reset each partition drops detector words until the next line start.
- A register transfer already acknowledged by the core completes with its value from before the reset. One not yet
  acknowledged is performed after the core leaves reset, against the reset state.

Register-side reset alone (``reg_rst_n``):

- ``reg_ack`` and ``reg_rdata`` go low and the request level drops. A transfer in progress may have been performed
  once by the core, or not at all.
- After the reset, and after a core reset, a new request waits until the returned acknowledge is low.

The core leaves reset two cycles after ``rst_n`` is sampled high, because of its synchronizer. A detector word
sampled at the pins at a rising edge of ``clk`` is accepted only if ``rst_n`` was sampled high at the rising edge
two cycles earlier (and the core did not enter reset since). Inside a partition, whose ``rst_n`` is already
synchronous, a word is accepted if ``rst_n`` is high at the edge that samples the word. The register side likewise
sees ``reg_req`` two ``reg_clk`` cycles after ``reg_rst_n`` is sampled high.

Minimum lengths: ``rst_n`` low for at least 4 cycles of ``clk``, and ``reg_rst_n`` low for at least 4 cycles of
``reg_clk``, with both clocks running. Two cycles let the synchronizer see the reset and every register is reset
synchronously in one cycle, so four leaves a margin of two. The handshake needs no longer reset, because each side
waits for the other's level to be low before it starts a transfer.

Scan
----

Every flip-flop is a scan flip-flop. Each partition has eight chains (``scan_in[i]`` to ``scan_out[i]``) and the
top eight of its own. The top brings all 40 chains to its ports: chains 0 to 7 are the top's own, and chains 8+8g to
15+8g are those of ``u_group<g>``. Clock gates pass the clock while ``scan_enable`` is high. No chain ends on the
first stage of a synchronizer. Each chain holds flops of one clock: the top's chain 0 holds its 87 ``reg_clk``
flops and chains 1 to 7 its ``clk`` flops (896 each), so no chain needs a lockup latch. The two clocks are driven in
phase in test, but they reach their flops through two trees whose arrivals differ by up to 54 ps at SS (run dc-04),
which a crossing inside a chain would have to absorb in hold. The longest chain, and so the shift length, is a
partition's 1,613 flops.

In func mode the scan inputs reach no register, because every scan flop takes D while ``scan_enable`` is low. The
partition's func constraints therefore bound its scan inputs by the 5 ns test period, without a hold check; a proof on the final netlist shows that no register's next state
depends on ``scan_in`` with the test controls low. The top's limits allow no maximum delay above 1 ns, so its func
constraints keep the scan inputs' 550 ps budget and hold check and give them a second cycle for setup instead, with
the same proof on both levels' final netlists (the partitions as boxes whose scan inputs their own proof covers). At
the full rate, a scan input on the north edge must reach a south partition's scan pin in the 450 ps that the budget
leaves: run dc-05 missed that by 171 ps at SS, and with repeaters every 120 um (run dc-07) the ECO's own estimate still
read 24 ps short.

``scan_enable`` is held by case analysis in every mode that sign-off times, so no check reads its path; flat timing
measures it against the partitions' budget. Each partition counts it from 40% of the test period outside (2,000 ps
at 5 ns), and the top's net from its pin to the four partitions' pins took up to 477 ps at SS in shift mode (run
ft-04). The top therefore gives the tester 1,450 ps for ``scan_enable`` in shift and capture: the 2,000 ps less the
measured net and the 50 ps setup margin of the partition budget, rounded down to 50 ps. Every other test input keeps
2,000 ps.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle with its long edges north to south, sized at 53% starting utilization. The
spine-facing edge is east in the partition's own frame. The six ``fakeram_256x64`` macros (16.72 x 42 um, all signal
pins on M4 along one 42 um side, M1 to M4 blocked over the whole macro) stand in two columns of three along the west
edge, all mirrored so that their pins face east. Stacked memories stand 0.48 um (10 M4 tracks) apart, with their
bottom edges on the M4 track grid, so that the lowest pin of each upper memory can be reached clear of the
obstruction of the memory below. Between the columns is a placeable channel of at least 10 um for the
west column's registers and hold buffers. The west column's nets cross the east column on M5 and M6, and a quarter
of the M6 tracks over the east column are kept free for them. The logic fills the strip between the east column and
the east edge. All signal pins are on the east edge, the stream input at its south end and the outputs at its north
end, with the clock pin at mid-height. Signals route up to M6, and the supply pins are M6 straps.

The plan carried the partition at about 4,500 um2 of cells after scan and 4,210 um2 of macros, a core of 91 x 181 um
at 53%. The trial synthesis at 7 lags gave 7,846 um2 of cells (54,539 cells), and with scan flops and taps the
floorplan holds 13,115 um2 with the macros. At 53% that is a core of 111.24 x 224.64 um inside a 113.4 x 226.8 um die
(run bg-03).

Top
~~~

The die is a 1.25:1 portrait rectangle, 376.056 x 470.070 um, derived from the partition's abstract (run dc-02). ``u_group0`` (south) and ``u_group1`` (north) sit at the
west edge in R0, and ``u_group2`` and ``u_group3`` at the east edge mirrored about the spine. The channels between the
south and north partitions are 12 um. The spine between them, about 145 um wide, holds the four ``fakeram7_256x256``
macros (33.25 x 84 um) in a 2 x 2 block at mid-height, with their pins facing a central lane for the packers, the
write multiplexers and the assembler's byte shifter. The five buses land on the south edge in the order det0, det1,
mosaic, det2, det3 from west to east. The register port enters on the west edge in the channel between ``u_group0``
and ``u_group1``, and the test ports on the north edge. Signals route up to M7, and M8 and M9 carry the supply mesh.

The top's clock tree starts at the ``clk`` pin on the south edge. Each partition's clock pin sits at mid-height of
its spine-facing edge and is driven by a branch of its own up the spine: a buffer every 120 um and a tap at each
pair of pins. The south taps get delay buffers until all four pins are within 20 ps, and the top's own tree
gets delay buffers at its root until its registers' mean arrival equals the partitions' registers' (pin arrival
plus the insertion delay that comes with the partition's views), at SS. The ``reg_clk`` tree is delayed at its root
to the same mean, since the test modes drive both clocks in phase from one source.

At both levels the memories' clock pins are left out of the tree builder's macro tree and join the register tree on
a leaf buffer of their own, a copy of the nearest leaf buffer fed from the same net and placed beside the pin, so
that they are balanced with the registers and no register shares a net with a memory pin. In the partition, a leaf of the tree whose registers
lie across a memory column from its buffer gets a second buffer on their side of the column, on the same input net,
since the metal over the columns is kept for the memories' nets and a leaf net that crosses is routed round the
column's end. After the tree, each scan chain is reordered so
that flops on one clock leaf follow each other; a chain keeps its flops and its ends.

Partition port budget
~~~~~~~~~~~~~~~~~~~~~

The partition has one constraint set for its four placements. Each port group gets an outside delay, which the top
may take from the partition's reference (the mean clock arrival at the partition's registers) to the pin or from the
pin onward, and a minimum delay. The first budget gave every input 200 ps inside and every output 300 ps, with a
minimum of 0. It was set again once from flat timing of the routed design (run ft-03, on partition bg-05 and top
dc-04), in which every copy's port paths were measured against that copy's own reference, at SS for the outside
delay and at SS and FF for the minimum.

We take the worst of the four copies and add margins:

- Setup margin, 50 ps. The top is rebuilt on the new budget, and its port paths are placed and repaired again. A
  repeater stage on a port path costs 30 to 40 ps at SS, and the measurement counts from the mean arrival, while
  sign-off launches from the reference register's late arrival, 5% of the partition's insertion delay (about 17 ps at
  SS) later.
- Hold margin, 20 ps. The same 5% of the insertion delay, now early, and the 10 ps hold margin to which the top's
  repair works, less the few ps that flat timing reads worse than either level alone.

The outside delay is the measured worst plus 50 ps, rounded up to 10 ps, and the minimum is the measured least less
20 ps, rounded down to 10 ps. A negative minimum means the partition must hold its outputs (or tolerate its inputs)
for that long after the reference. The scan inputs are the exception: they are read only in shift mode, at the 5 ns
test period, so their outside delay is the shift-mode measurement (2,321.9 ps at SS in ``u_group2``) plus the
margin, 2,380 ps in every mode, and func mode bounds them by the test period (section Scan). ``scan_enable`` is not
timed against a register at the top and keeps its first budget.

The outside delays in ps, at SS:

============  =========  =====  ========  ========  ========  ========  ======  ======
Port group    Direction  Old    u_group0  u_group1  u_group2  u_group3  New     Inside
============  =========  =====  ========  ========  ========  ========  ======  ======
in_*          input      800    169.0     468.3     188.2     470.8     530     470
pix_ready     input      800    216.4     304.5     214.5     293.6     360     640
pix_*         output     700    433.6     470.8     433.8     498.6     550     450
est_ready     input      800    170.9     257.5     173.5     266.4     320     680
est_*         output     700    129.0     172.2     145.7     155.4     230     770
cfg_*         input      800    135.8     197.1     115.4     225.6     280     720
cfg_*         output     700    320.6     259.1     456.6     356.2     510     490
rst_n         input      800    130.6     212.3     107.9     214.7     270     730
scan_in       input      800    2,314.4   2,176.1   2,321.9   2,155.9   2,380   2,620
scan_out      output     700    719.4     506.7     711.8     476.2     770     230
scan_enable   input      400    --        --        --        --        400     600
============  =========  =====  ========  ========  ========  ========  ======  ======

The minimum delays in ps, the least of SS and FF (for the scan ports, of func and shift):

============  =========  =====  ========  ========  ========  ========  ======
Port group    Direction  Old    u_group0  u_group1  u_group2  u_group3  New
============  =========  =====  ========  ========  ========  ========  ======
in_*          input      0      0.5       55.6      9.9       65.2      -20
pix_ready     input      0      57.3      113.7     58.9      96.4      30
pix_*         output     0      -24.3     10.9      -28.9     2.1       -50
est_ready     input      0      34.1      74.0      38.8      76.1      10
est_*         output     0      -12.4     -42.5     -11.9     -96.0     -120
cfg_*         input      0      -6.2      22.3      -1.6      35.8      -30
cfg_*         output     0      66.5      60.2      114.1     99.6      40
rst_n         input      0      17.0      45.7      8.0       64.4      -20
scan_in       input      0      69.2      14.6      66.0      11.8      -10
scan_out      output     0      145.1     55.4      133.3     48.0      20
scan_enable   input      0      --        --        --        --        0
============  =========  =====  ========  ========  ========  ========  ======

The scan inputs' outside delays are those of shift mode, and their inside is that of the 5 ns period. The
positive minimums of ``pix_ready``, ``est_ready``, ``cfg_rdata``, ``cfg_done`` and ``scan_out`` are promises of the
top, which flat timing must show held in every copy. In the shift and capture modes the inside delays are the same,
and the outside delay is the 5 ns period less them. The generated table of the measurement is kept with the flat
timing records of run ft-03.

Budgets
-------

- Timing: SS, 0.63 V, 100 C with 5% OCV, 30 ps setup and 8 ps hold uncertainty; hold also at FF. The top's port
  delays are 550 ps at the detector inputs and ``mosaic_ready``, 450 ps at the mosaic outputs and 4 ns at the
  register port. The first partition budget gave 200 ps inside the partition for each input and 300 ps for each
  output; the budget now in force is derived under Partition port budget.
- Crossings and asynchronous inputs are bounded by ``set_max_delay`` of at most 1.0 ns.
- Static IR drop: 3% per rail, shared as 0.75% inside the partition (from its M6 pins) and 2.25% at the top, with
  3 mW per 256 x 64 macro and 8 mW per 256 x 256 macro.
- SLVT cells: at most 32% at each level.
- Cells: about 26,000 per partition and 15,000 at the top.

RTL freeze
----------

The RTL is frozen from the first full layout pass of both levels (runs bg-04 and dc-03). That pass called for no
RTL change: the timing paths it left are repaired in the layout, and the scan, reset and crossing structure passed
the scan shift simulation and the four-state reset simulation. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, and its commit states that reason.
