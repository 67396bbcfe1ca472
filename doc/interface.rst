.. ================================================================
..  interface.rst  Nefta-PCU ports, registers and ordering rules
.. ================================================================

=====================================
Nefta-PCU interface specification
=====================================

1 Ports
=======

Pixel words are {R[29:20], G[19:10], B[9:0]}. Every pixel-side signal is
qualified by the valid/ready handshake of its port. Budgets count from the
mean clock arrival at the block's registers. Every input is driven by
sg13g2_buf_4 and every output loaded with 20 fF.

The ports are listed by edge in the table below.

===== =============== ==== ===== ============ ==========================================
Edge  Port            Dir  Width Clock        Budget and use
===== =============== ==== ===== ============ ==========================================
west  pclk            in   1     -            pixel clock, 137.5 MHz
west  prst_n          in   1     async        pixel-domain reset, bounded to 7.27 ns
west  pix_in_valid    in   1     pclk         2.9 ns
west  pix_in_ready    out  1     pclk         2.9 ns
west  pix_in_de       in   1     pclk         2.9 ns
west  pix_in_hsync    in   1     pclk         2.9 ns
west  pix_in_vsync    in   1     pclk         2.9 ns
west  pix_in_data0    in   30    pclk         2.9 ns, lane 0 pixel (even column)
west  pix_in_data1    in   30    pclk         2.9 ns, lane 1 pixel (odd column)
west  bl_in0, bl_in1  in   12    pclk         3.6 ns, backlight of each pixel
east  pix_out_valid   out  1     pclk         2.9 ns
east  pix_out_ready   in   1     pclk         2.9 ns
east  pix_out_de      out  1     pclk         2.9 ns
east  pix_out_hsync   out  1     pclk         2.9 ns
east  pix_out_vsync   out  1     pclk         2.9 ns
east  pix_out_data0/1 out  30    pclk         2.9 ns, zero while pix_out_de is low
north fb_in           in   144   pclk         3.3 ns
north hclk            in   1     -            fabric clock, 50 MHz
north hresetn         in   1     hclk         10 ns, released synchronously
north ahb_hsel        in   1     hclk         10 ns
north ahb_haddr       in   12    hclk         10 ns
north ahb_htrans      in   2     hclk         10 ns
north ahb_hwrite      in   1     hclk         10 ns
north ahb_hsize       in   3     hclk         10 ns
north ahb_hburst      in   3     hclk         10 ns, not used
north ahb_hprot       in   4     hclk         10 ns, not used
north ahb_hwdata      in   32    hclk         10 ns
north ahb_hready      in   1     hclk         10 ns
north ahb_hrdata      out  32    hclk         10 ns
north ahb_hreadyout   out  1     hclk         10 ns
north ahb_hresp       out  1     hclk         10 ns
south fb_out          out  144   pclk         3.3 ns, fb_in two cycles earlier
south scan_en         in   1     shift only   10 ns in shift
south test_mode       in   1     static       10 ns in shift
south scan_in         in   8     shift only   10 ns in shift
south scan_out        out  8     shift only   10 ns in shift, low in the functional mode
===== =============== ==== ===== ============ ==========================================

In the functional mode scan_en and test_mode are low. fb_out equals fb_in two
pclk cycles earlier, in every cycle and with no handshake; its stages have no
reset.

2 Pixel interface
=================

A beat is accepted when pix_in_valid and pix_in_ready are high together, and
delivered when pix_out_valid and pix_out_ready are high together. Beats leave
in the order they arrived. With pix_out_ready held high each beat appears at
the output exactly 10 cycles after it was accepted. pix_in_ready is low while
the pixel domain is in reset and until the zone memory is initialized after it
(about 100 cycles), and otherwise low only when the output buffer is full.
A source may hold pix_in_valid low in any cycle; such gaps do not change any
output value.

The block expects frames of 8 x ZONE.WIDTH active beats per line (more are
allowed and fall into zone column 7) and exactly 12 x ZONE.HEIGHT active
lines. At least one beat with DE low separates two lines, at least 24 where a
zone row ends, and at least 512 separate two frames. A frame starts at a
rising edge of vsync, as seen in the beat stream.

3 Registers
===========

The AHB-Lite slave is 32 bits wide and takes word accesses only. It answers
with zero wait states; an ERROR response takes two cycles, as AHB-Lite
requires. Addresses are byte offsets in the 4 KB window of ahb_haddr.

The registers are listed below.

====== =========== ====== =============================================================
Offset Name        Access Fields (reset value)
====== =========== ====== =============================================================
0x000  ID          RO     [31:0] 0x4E504355
0x004  CONFIG      RO     [7:0] DEGAMMA_POINTS, [15:8] latency 10, [23:16] queue depth 8
0x008  CONTROL     RW     [0] ENABLE (0)
0x00C  ZONE        RW     [7:0] WIDTH in pairs (120), [15:8] HEIGHT in lines (180); 0 is 256
0x010  KNEE        RW     [13:0] KNEE, knee point of overflowing zones (12288)
0x014  STATUS      RO/W1C [3:0] LEVEL, entries in the queue (0);
                          [8] OVERFLOW, sticky, W1C (0);
                          [9] PRESET, sticky, W1C, the pixel domain was reset (0); set from
                          the cycle after PBUSY rises and not cleared while PBUSY is set,
                          and set at the first hclk edge after hresetn by a pixel reset
                          seen while hresetn was low, so 1 after power-up;
                          [10] PBUSY, pixel domain in reset, table writes refused; not
                          reset by hresetn and valid from the first cycle after it, set
                          until two hclk cycles after the pixel reset is seen to end;
                          [11] SYNC_BUSY, register bundle marked or in flight (1 after reset)
0x020  TABLE_ADDR  RW     [7:0] INDEX (0), [10:8] SELECT (0)
0x024  TABLE_DATA  WO     [31:0] entry data; reads return 0
====== =========== ====== =============================================================

Unlisted bits read as zero and ignore writes. Writes to ID and CONFIG are
ignored with an OKAY response.

Each accepted write to TABLE_DATA puts the entry {SELECT, INDEX, data} into the
queue and then increments TABLE_ADDR.INDEX, wrapping from 255 to 0. The
table formats are those of the block specification, section 6.1.

The following transfers get an ERROR response and change nothing:

* any transfer to an address not listed above;
* a transfer with ahb_hsize other than 2 (word) or with ahb_haddr[1:0] not zero;
* a TABLE_DATA write while LEVEL is 8, the entry held for its table write
  included (also sets STATUS.OVERFLOW, unless SELECT is 7);
* a TABLE_DATA write while STATUS.PBUSY is set;
* a TABLE_DATA write while TABLE_ADDR.SELECT is 7.

A refused TABLE_DATA write does not increment INDEX. IDLE and BUSY transfers
get OKAY and have no effect. ahb_hburst and ahb_hprot are ignored.

4 Ordering and collisions
=========================

Where two requests meet on one address or resource, the outcome is given
below.

================================================== ===============================================================
Case                                               Outcome
================================================== ===============================================================
Read of a register in the cycle after a write      the read returns the written value
to it (back-to-back)
Register write during a frame                      the hclk copy changes at once and reads back at once; the
                                                   pixel domain uses the new value from the first frame start
                                                   accepted after STATUS.SYNC_BUSY reads 0, and an earlier
                                                   frame start may still use earlier values
Several register writes within one frame           the pixel domain gets the last values written before the
                                                   bundle is sent; values written during a transfer follow in
                                                   the next one; intermediate values may be skipped
Table write against a pixel read of the same table the entry is written between two active lines and never during
                                                   one; each line uses the old or the new entry as a whole.
                                                   Which line first uses it depends on blanking and is free
Table writes to different tables                   written in the order accepted
Write to a full queue                              ERROR, STATUS.OVERFLOW set, entry discarded, no stall
TABLE_DATA write and STATUS read in one transfer   LEVEL counts every entry whose write has completed before
pair                                               the read's data phase
prst_n asserted during a queue transfer            entries not yet written are discarded; no partial entry is
                                                   written; writes are refused until PBUSY clears
hresetn asserted during a queue transfer           entries not yet written, including the one held for writing,
                                                   are discarded; no partial entry is written
prst_n asserted during a bundle transfer           the bundle is sent again after the pixel domain leaves reset,
                                                   with ENABLE clear
hresetn asserted during a bundle transfer          the reset values are sent after hresetn ends
First AHB transfer after hresetn rises             taken in the first cycle, with STATUS.PBUSY valid from that
                                                   cycle; a write takes effect unless section 3 refuses it, a
                                                   read returns the reset value or the value just written
First TABLE_DATA write after prst_n rises          refused (ERROR) until STATUS.PBUSY clears, two hclk cycles after
                                                   the fabric side sees the release; accepted from then on
First beat after prst_n rises                      accepted in the first cycle in which pix_in_ready is high
Beat accepted while the zone unit runs a sequence  processed normally; see the block specification, section 5.5,
                                                   for blanking shorter than required
================================================== ===============================================================

5 Reset values at the ports
===========================

During and after either reset the outputs take the following values until
traffic changes them.

================= ========================= ==============================
Output            prst_n low                hresetn low
================= ========================= ==============================
pix_in_ready      0                         unchanged
pix_out_valid     0                         unchanged
pix_out_*         0                         unchanged
ahb_hreadyout     unchanged                 1
ahb_hresp         unchanged                 0
ahb_hrdata        unchanged                 0
fb_out            not reset                 not reset
scan_out          0 in the functional mode  0 in the functional mode
================= ========================= ==============================
