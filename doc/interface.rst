Drift compensator interface
===========================

This document gives what is seen at the ports and registers of both levels, fully enough to verify from. The
behaviour behind them is in the Drift compensator specification.

Top ports
---------

All core ports are synchronous to ``clk`` and all register ports to ``reg_clk``. k is 0 to 3.

======================== ===== ====== =========================================================
Port                     Dir   Width  Meaning
======================== ===== ====== =========================================================
``clk``                  in    1      core clock, 1.0 GHz
``rst_n``                in    1      core reset, active low, asynchronous at the pin
``detk_valid``           in    1      a detector word is present (valid only, no ready)
``detk_data``            in    64     pixel x of beamlets 8k to 8k+7, beamlet 8k+b in bits 8b+7:8b
``detk_line_start``      in    1      the word is the first of a line
``detk_subfield_end``    in    1      with the 512th word: the line is the last of its sub-field
``mosaic_valid``         out   1      a mosaic word is present
``mosaic_ready``         in    1      the receiver takes the word
``mosaic_data``          out   64     header record pair or eight row pixels
``mosaic_row_start``     out   1      first word of a row (the first header word)
``mosaic_row_end``       out   1      last word of a row
``mosaic_header``        out   1      the word is a header word
``reg_clk``              in    1      register clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``            in    1      register-side reset, active low, asynchronous at the pin
``reg_req``              in    1      request level
``reg_write``            in    1      1 for a write, 0 for a read
``reg_addr``             in    16     register address (one address per 32-bit register)
``reg_wdata``            in    32     write data
``reg_ack``              out   1      acknowledge level
``reg_rdata``            out   32     read data, valid while ``reg_ack`` is high
``scan_enable``          in    1      scan shift enable
``scan_mode``            in    1      test mode (bypasses the reset synchronizers)
``scan_in``              in    40     scan chain inputs
``scan_out``             out   40     scan chain outputs
======================== ===== ====== =========================================================

The mosaic output follows the usual valid/ready rule: a word moves in a cycle where ``mosaic_valid`` and
``mosaic_ready`` are both high, and a presented word and its flags stay unchanged until it moves.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds them until
   ``reg_ack`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` then holds the data. For a write it holds 0.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again once ``reg_ack`` is low.

An access that waits for nothing raises ``reg_ack`` at most four ``reg_clk`` cycles after the ``reg_clk`` edge that
samples ``reg_req`` high, and drops it at the edge that samples ``reg_req`` low. A write to a row-assembly register
can take up to a row time longer (specification, mosaic assembler), and an access to a partition register waits for
its ``cfg_`` transfer.

Partition ports
---------------

======================== ===== ====== =========================================================
Port                     Dir   Width  Meaning
======================== ===== ====== =========================================================
``clk``                  in    1      core clock
``rst_n``                in    1      synchronous reset, active low, already synchronized
``in_valid``             in    1      a detector word is present
``in_data``              in    64     pixel x of beamlets 0 to 7, beamlet b in bits 8b+7:8b
``in_line_start``        in    1      the word is the first of a line
``in_subfield_end``      in    1      with the 512th word: the line is the last of its sub-field
``pix_valid``            out   1      a pixel word is present
``pix_ready``            in    1      the receiver takes the word
``pix_data``             out   64     eight pixels of one beamlet, pixel 8k+i in bits 8i+7:8i
``pix_line_end``         out   1      the 512th word of a line
``pix_line_first``       out   1      the word belongs to the first line of a sub-field
``est_valid``            out   1      an estimate record is present
``est_ready``            in    1      the receiver takes the record
``est_data``             out   32     estimate record (specification, records)
``cfg_valid``            in    1      one-cycle request
``cfg_write``            in    1      1 for a write
``cfg_addr``             in    8      register address
``cfg_wdata``            in    32     write data
``cfg_rdata``            out   32     read data, valid with ``cfg_done``
``cfg_done``             out   1      one-cycle completion
``scan_enable``          in    1      scan shift enable
``scan_in``              in    8      scan chain inputs
``scan_out``             out   8      scan chain outputs
======================== ===== ====== =========================================================

Every partition port is registered inside the partition next to its pin. ``pix_`` and ``est_`` follow the
valid/ready rule. A ``cfg_`` request is a one-cycle ``cfg_valid``, and ``cfg_done`` follows it after at least two
cycles. The next request may come only after ``cfg_done``. ``cfg_rdata`` holds the read data with ``cfg_done`` for a
read and 0 for a write. During reset the partition accepts nothing: it drops detector words, holds ``pix_valid``,
``est_valid`` and ``cfg_done`` low, and ignores ``cfg_valid``.

Reset latency at the outputs: ``pix_valid``, ``est_valid`` and ``cfg_done`` are low from the second rising edge of
``clk`` after ``rst_n`` is sampled low. At the top, ``mosaic_valid`` is low from the third rising edge after
``rst_n`` is sampled low, and ``reg_ack`` and ``reg_rdata`` are low from the fourth rising edge of ``reg_clk`` after
``reg_rst_n`` is sampled low.

Register conventions
--------------------

These hold at both levels. Addresses are in hexadecimal. Unlisted addresses read as 0 and ignore writes. A register
stores the low bits that its width gives, and reads return them with the upper bits 0. Where a register limits its
value (``ROW_LENGTH``, ``WIDTH_B``), the limit is applied to the whole 32-bit write value. Counters saturate at
65535, and a write of any value clears them. A clear and a count in the same cycle leave the counter at 0.

Top registers
-------------

============= ==================== ===== ======== =============================================================
Address       Name                 Bits  Reset    Meaning
============= ==================== ===== ======== =============================================================
0000          ``ID``               32    44430001 read only
0002          ``ROW_LENGTH``       15    16384    row length in pixels, 1 to 16384; 0 is stored as 1, larger
                                                  values as 16384
0003          ``FILL``             8     0        fill pixel value
0004          ``MISALIGNED_ROWS``  16    0        rows whose partitions disagreed about the sub-field start
0005          ``ROW_COUNT``        16    0        rows sent, wrapping, counted when a row's last word moves;
                                                  read only
0100 + B      ``FIRST_B``          9     0        first kept pixel of beamlet B (B = 0 to 31)
0200 + B      ``WIDTH_B``          10    512      kept width of beamlet B, 0 to 512; larger values are stored as
                                                  512
0300 + B      ``COLUMN_B``         14    512 x B  placement column of beamlet B
1000 + 100g   partition g          32    --       register a of ``u_group<g>`` at 1000 + 100g + a, g = 0 to 3,
+ a                                               a = 00 to FF, through its ``cfg_`` port
============= ==================== ===== ======== =============================================================

Partition registers
-------------------

The partition's registers follow the same conventions.

============= ================== ===== ======== =============================================================
Address       Name               Bits  Reset    Meaning
============= ================== ===== ======== =============================================================
00            ``GROUP_ID``       32    62670007 read only; the low byte is ``LAGS``
01            ``SHIFT_Q``        16    64       shift filter process noise
02            ``SHIFT_R``        16    1024     shift filter measurement noise
03            ``SHIFT_P0``       16    16384    shift filter initial variance
04            ``GAIN_Q``         16    64       gain filter process noise
05            ``GAIN_R``         16    1024     gain filter measurement noise
06            ``GAIN_P0``        16    16384    gain filter initial variance
08            ``FRAMING_ERRORS`` 16    0        stray words and lines cut short
09            ``OVERRUN_LINES``  16    0        lines lost to an output stall
0A            ``DROPPED_LINES``  16    0        lines whose records found no room in the queue
0B            ``LINE_COUNT``     16    0        lines started since reset, wrapping; read only
============= ================== ===== ======== =============================================================

Requests that meet
------------------

==================================================== ============================================================
Case                                                 Outcome
==================================================== ============================================================
Filter parameter write while the estimator updates   ``cfg_done`` waits until the line's updates end; the write
                                                     applies from the next line
Row-assembly register write during a row             ``reg_ack`` waits until the row ends; the write applies from
                                                     the next row
Counter clear in the cycle of a count                the counter reads 0 afterwards
Register read of a counter while it counts           either the old or the new value
Register request during a core reset                 held; performed after the reset against the reset state
Register request acknowledged by the core before a   completes with the value from before the reset
core reset
Register-side reset during a transfer                the transfer is performed once or not at all; ``reg_ack``
                                                     goes low; a ``reg_req`` still high after the reset is a new
                                                     request, so the host drops it during the reset
First request after either reset                     waits until the returned acknowledge is low, then proceeds
Detector word in the first cycle after a core reset  dropped, unless it starts a line
Pixel or record stall longer than the lossless       lines are sent as fill and counted; line and record counts
stall                                                stay paired up to the backlog limit (specification,
                                                     estimate queue)
Line starts on one stream missed, or a sub-field     rows realign at the next sub-field start, or at the one
end missed                                           after it when the last line of a sub-field came without
                                                     its line start (specification, mosaic assembler)
==================================================== ============================================================
