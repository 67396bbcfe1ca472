.. ================================================================
..  specification.rst  Nefta-PCU block specification
.. ================================================================

=====================================
Nefta-PCU pixel compensation unit
=====================================

1 Design
========

nefta_pcu is the local-dimming pixel compensation unit of a timing controller
for a 3840 x 2160, 60 Hz panel. The controller holds two instances, one for
each half of the panel (1920 x 2160 pixels). Each instance takes two pixels a
cycle on the pixel clock pclk (137.5 MHz) with the backlight estimate of each
pixel, and returns two compensated 10-bit pixels a fixed number of cycles
later.

Each of the two lanes linearizes its pixel through a degamma curve, multiplies
it by the reciprocal of its backlight, compresses whatever exceeds the knee of
its zone, re-encodes the result through a piecewise-linear regamma table held
in SRAM and dithers it to 10 bits. A zone unit counts the overflowing pixels
and the peak overshoot of each of 96 zones and computes the knee and slope of
every zone for the next frame during vertical blanking. An AHB-Lite slave on
the fabric clock hclk (50 MHz) holds the registers and feeds table writes to
the pixel clock domain through an 8-entry queue that drains in blanking. The
144-bit frame-memory bus of the overdrive engine crosses the block through
exactly two pclk flop stages.

The block is hardened flat on IHP SG13G2 with seven single-port SRAM macros,
full scan in eight chains and clock gating. Ports and registers are given in
the Nefta-PCU interface specification.

The following figures apply throughout.

========================== ==============================================
Item                       Value
========================== ==============================================
pclk                       137.5 MHz (7.27 ns), slow corner 1.08 V, 125 C
hclk                       50 MHz (20 ns), asynchronous to pclk
Throughput                 2 pixels a cycle, 275 Mpixel/s
Half-panel need            249 Mpixel/s of active video
Latency L                  10 cycles, port to port, every pixel
Frame bus                  144 bits, exactly 2 pclk stages
Zones                      96 (8 columns x 12 rows)
DEGAMMA_POINTS             17 (the parameter also takes 33)
========================== ==============================================

2 Pixel pipeline
================

2.1 Beats and handshake
-----------------------

A beat is one transfer on the pixel input: two pixels, their two backlight
values, DE, hsync and vsync. A beat is accepted in a cycle in which
pix_in_valid and pix_in_ready are both high. Blanking beats (DE low) are
accepted and passed like active ones, so the syncs keep their timing.

Both lanes form one pipeline that moves as a whole on a registered advance
signal. In a cycle with advance high every stage register takes the content
of the stage before it. A cycle in which advance is high and no beat is
accepted puts a bubble into the pipeline. A bubble is never delivered at the
output. It carries the DE value of the last accepted beat (low after reset),
so that a gap inside an active line is treated as part of the line wherever
the pipeline decides on DE (section 6.3).

The output holds a two-entry buffer. A beat leaves in a cycle in which
pix_out_valid and pix_out_ready are both high. pix_out_ready is used only to
pop the buffer and to compute the next value of advance, so no path from a
port fans out to the pipeline. With N beats held in the buffer at the end of
a cycle, advance is high in the next cycle exactly when N is at most 1.
pix_in_ready equals advance, except that it is held low while the pixel
domain is in reset and until the zone unit has initialized its memory
(section 5.6).

With pix_out_ready held high, a beat accepted in cycle t is presented on the
pixel output in cycle t + L, L = 10, for every beat. A cycle without advance
delays every beat in flight by one cycle. Pixel data outputs are zero while
pix_out_de is low. hsync, vsync and DE leave unchanged with their beat.

2.2 Stage table
---------------

The stage registers are numbered by the cycle after acceptance in which they
hold the beat. The logic of a stage reads the register before it. Delays are
the planned logic at the slow corner. Stages marked R, G and K fall under the
routed stage rule: none may keep more than 2.5 ns of setup slack.

======= ===== ============================================================= ========
Cycle   Stage Work                                                          Logic
======= ===== ============================================================= ========
0       P0    port registers; backlight floored and normalized ahead of it  1.0 ns
1       D1    degamma segment select (two N:1 muxes per colour), S - f      2.5 ns
1       R1    seed ROM from the normalized mantissa, e = m x x0             5.5 ns
2       D2    degamma interpolation and rounding                            4.0 ns
2       R2    x1 = x0 x (2 - e), round to the gain, one clone per colour    5.8 ns
3       G1    c = lin x gain per colour; zone parameters selected into one  5.5 ns
              register set per colour and lane
4       K1    (c - knee) x slope kept in carry-save form, comparison        5.5 ns
              c > knee; overflow and overshoot registered for the zone
5       K2    final add, add knee, round, clip; regamma index and           3.8 ns
              fraction; SRAM address
6       M1    regamma SRAM read, A_DOUT captured at the macro pins          5.2 ns
7       I1    regamma interpolation, kept in carry-save form                3.5 ns
8       T1    final add, saturation to 4095; 4 x 4 ordered dither,          3.5 ns
              rotated each frame, saturated to 1023; bypass select
9       P1    output buffer, drives the ports                               0.3 ns
======= ===== ============================================================= ========

The SRAM is the register between K2 and M1: it captures the address at the
edge that closes K2 and presents the entry during M1. The SRAM reads in every
cycle with advance high whose K2 beat is an active beat. While advance is low
the SRAM does not read, so A_DOUT keeps the entry of the beat in M1 until it
is captured. The degamma stages D1 and D2 run beside R1 and R2.

Datapath registers load only for active beats (advance high, beat valid, DE
high), through one clock gate per stage, lane and register bank. The R stages
of lane 0 also load for the zone unit's reciprocal slots (section 5.4). The
control registers of every stage (valid, DE, syncs and the tags of sections
3.7 and 5) load on every cycle with advance high.

2.3 Bypass
----------

With CONTROL.ENABLE clear for the frame of a beat, each output pixel of an
active beat equals its input code. The input code travels with the beat for
this purpose. The degamma, reciprocal and zone unit keep running, so the
statistics are collected in bypass too.

3 Arithmetic
============

3.1 Conventions
---------------

All values are unsigned integers unless stated. rnd(x, s) is x divided by 2^s
and rounded to nearest with ties up, computed as (x + 2^(s-1)) >> s for s > 0
and x for s = 0. Every step below is bit-exact. The reference model (model/)
implements each step as written, and the testbench compares every output beat
with it.

================== ================== ============================================
Value              Width              Meaning
================== ================== ============================================
pixel code p       10                 input colour code, 0 to 1023
linear light lin   14                 degamma output, full scale 16383
backlight bl       12                 input estimate, 0 to 4095
b                  12                 max(bl, 256)
gain g             16                 5 integer and 11 fraction bits, about 2^23 / b
compensated c      18                 c > 16383 is an overflow
knee output y      14                 0 to 16383
regamma output v   12                 0 to 4095
output code q      10                 0 to 1023
================== ================== ============================================

3.2 Degamma
-----------

The curve has N = DEGAMMA_POINTS points P[0] to P[N-1] of 14 bits, held in
flops and shared by all six colour channels. The segment width is
S = 1024 / (N - 1), 32 for N = 33 and 64 for N = 17, with s = log2(S). For a
code p the segment is i = p >> s and the fraction f = p mod S. Then::

    lin = (P[i] x S + (P[i+1] - P[i]) x f + S/2) >> s

computed in signed arithmetic with a floor shift. This is the weighted mean
rnd(P[i] x (S - f) + P[i+1] x f, s), so lin always lies between P[i] and
P[i+1] and needs no clamp. P[N-1] is the value at code 1024.

The reset value of the points is the ramp P[k] = min(16 x S x k, 16383), which
gives lin = 16 x p below the last segment.

3.3 Reciprocal and gain
-----------------------

The gain of a pixel is the result of one Newton step from a 64-entry seed,
not 2^23 / b. With b = max(bl, 256)::

    n   = number of left shifts that bring b into 2048 to 4095 (0 to 3)
    m   = b << n                                   12 bits, value m / 4096 in [0.5, 1)
    j   = m[10:5]                                  seed index
    x0  = SEED[j] = floor((2^23 + D) / (2 D)),  D = 4128 + 64 j
                                                   10 bits, value x0 / 512
    e   = m x x0                                   22 bits, exact
    t   = 2^22 - e                                 value (2 - e) in units of 2^-21
    tr  = rnd(t, 4)                                18 bits
    x1  = x0 x tr                                  28 bits, exact
    g   = rnd(x1, 15 - n)                          16 bits

SEED[j] is 1/midpoint of its interval of m, rounded, from 1016 (j = 0) down
to 514 (j = 63). Over all 4096 backlight codes the gain lies between
2^23 / b - 2.031 and 2^23 / b + 0.500 (model sweep, model/sweeps.py): 3575 codes
round to 2^23 / b, 260 are 1 below and 261 are 2 below, the largest error being
near b = 264. For example b = 256 gives 32766 and b = 300 gives 27961.

The floor and the normalization run ahead of the P0 register, where the
backlight input has time to spare, so R1 holds only the seed ROM (indexed by
the registered m[10:5], with x0 stored in recoded form) and the first
multiply. In lane 0 the port code and the zone unit's operand are normalized
separately and chosen after, so the port beat's valid and DE select only the
last mux. The gain register of each lane is
cloned once per colour, each clone beside that colour's G1 logic, and lane 0
holds a fourth copy for the zone unit.

3.4 Gain multiply
-----------------

For each colour, c = rnd(lin x g, 11). Because lin is at most 16383 and g at
most 32768, c is at most 262128 and always fits 18 bits, so no saturation is
needed. A pixel overflows when the largest of its three c values exceeds
16383. Its overshoot is that largest c minus 16383, and zero for a pixel that
does not overflow.

3.5 Soft clip
-------------

Each zone has a knee k (14 bits) and a slope a (16 bits, value a / 65536).
For each colour::

    y = c                                     if c <= k
    y = min(16383, k + rnd((c - k) x a, 16))  if c > k

With the neutral parameters k = 16383 and a = 65535 the clip is
y = min(c, 16383).

3.6 Regamma
-----------

Each lane has one table per colour of 256 entries, each with a point
(12 bits) and a slope (20 bits, output codes per input code in units of
2^-12). Entries 0 to 31 cover y = 0 to 127 in steps of 4. For y of 128 and
above, with k = floor(log2 y) (7 to 13), octave k has 32 entries of width
2^(k-5)::

    y < 128:   index = y >> 2,                       f = y mod 4
    y >= 128:  index = 32 (k - 6) + y[k-1 : k-5],    f = y mod 2^(k-5)

So the index fills 0 to 255 exactly once over y = 0 to 16383, and f is 2 to 8
bits wide and never leaves its entry (model sweep of all 16384 codes). The
output is::

    v = min(4095, point + rnd(slope x f, 12))

3.7 Dither
----------

The 12-bit value is reduced to 10 bits by a 4 x 4 ordered dither::

    q = min(1023, (4 v + M[y mod 4][x mod 4]) >> 4)

x is the pixel's column in the line (lane 0 holds column 2 x pair, lane 1
column 2 x pair + 1), y the active line of the frame, both counted from 0 as
in section 5.1. The matrix rotates by a quarter turn each frame. With frame
phase r (0 to 3)::

    M0 =   0  8  2 10        M1[y][x] = M0[3-x][y]
          12  4 14  6        M2[y][x] = M0[3-y][3-x]
           3 11  1  9        M3[y][x] = M0[x][3-y]
          15  7 13  5

The phase is 0 after reset and steps by one at each frame start (section 5.1).
The saturation matters only for v = 4093 to 4095, which would otherwise give
1024 and wrap to 0.

4 Memories
==========

All seven macros are kit SRAMs behind one wrapper (rtl/nefta_sram.sv), with
A_DLY tied high, the BIST port tied off and the bit mask tied to all ones.

=================================== ================================ ==========================================
Instance                            Macro                            Use
=================================== ================================ ==========================================
u_lane0, u_lane1 u_regamma_r, _g,_b RM_IHPSG13_1P_256x32_c2_bm_bist  regamma entry {slope[19:0], point[11:0]}
u_zone.u_memory                     RM_IHPSG13_1P_256x64_c2_bm_bist  zone parameters and statistics
=================================== ================================ ==========================================

A_DOUT is valid 5.19 ns after A_CLK at the slow corner, so every read port
goes straight into a register with no logic ahead of it. The macros' inputs
have up to 0.91 ns (regamma) and 1.05 ns (zone memory) of hold at the slow
corner, which the clock plan of section
9 and the hold repair cover. The regamma tables are undefined after power-up
and must be loaded before CONTROL.ENABLE is set. A reset does not clear them,
but after a reset of the pixel domain software must treat them as lost.

The zone memory holds two words a zone, in macro bits 14 to 49, whose pins
lie at the middle of the upright memory's pin face (section 11.2).

========= ======================================= ===============================
Address   Bits                                    Content
========= ======================================= ===============================
z         [43:30] knee, [29:14] slope             parameters of zone z (0 to 95)
128 + z   [49:32] count, [31:14] peak             statistics of zone z
========= ======================================= ===============================

Other bits read as written (zero). Addresses 96 to 127 and 224 to 255 are
unused.

5 Zone unit
===========

5.1 Position
------------

The zone unit follows each beat at G1. A frame starts at a beat whose vsync is
high after a beat whose vsync was low; after a reset the previous beat counts
as one with vsync low. At a frame start the line and pair
counters clear, the frame phase of the dither steps, and the register values
received from the fabric side (section 7.2) take effect. A line ends at a beat
with DE low after a beat with DE high. The pair index counts the active beats
of a line from 0, the line index the ended lines of the frame from 0. The
beat at which a frame starts is the first beat of the new frame, and a line
that ends at that beat ends the frame before.

Zone widths and heights come from ZONE.WIDTH (pairs) and ZONE.HEIGHT (lines);
0 stands for 256. The zone column is min(7, pair / WIDTH) and the zone row
line / HEIGHT. A frame has exactly 12 x HEIGHT active lines. When the last of
them ends the line index returns to 0, so frames without vsync also work.
Zone z = 8 x row + column.

5.2 Statistics
--------------

For each zone of the current row, the unit accumulates in flops the count of
overflowing pixels (18 bits, both lanes) and the peak overshoot (18 bits).
The count saturates at 2^18 - 1. It can reach that value, because column 7
takes every pair beyond 8 x WIDTH and the counts of a row carry over when its
statistics are not written (below and section 5.5). The peak is a maximum of
18-bit values and cannot overflow. The accumulators clear when their row's
statistics have been written. A frame start does not clear them, so the counts
of a row that a frame start cut short carry over into row 0 of the new frame.

5.3 Row change
--------------

When a line that ends a zone row r (r = 0 to 10) leaves G1, the zone unit
writes the eight statistics words of row r, clears the accumulators, and reads
the eight parameter words of row r + 1 into the knee registers, which feed
G1 of both lanes. The sequence takes 19 cycles, counted from the edge at
which the beat that ends the line enters G1 to the load of the last knee
register: one cycle to settle the accumulators, eight statistics writes,
eight parameter reads and two cycles of read latency. It therefore needs at
least 24 beats with DE low between the two lines (the required horizontal
blanking at a zone-row change), which leaves five beats of margin. Elsewhere
one beat with DE low between lines is enough.

5.4 Frame end and knee update
-----------------------------

When the last line of row 11 leaves G1, the unit runs the frame sequence:

1. It writes the eight statistics words of row 11 and clears the accumulators.
2. For each zone z it reads the statistics word, computes the zone's next
   parameters, and writes them back.
3. It reads the parameter words of row 0 into the knee registers.

The reciprocal of step 2 is lane 0's: the zone unit replaces the backlight of
a beat with DE low (or a bubble) at the input of lane 0's P0 backlight
register and takes the gain when that slot leaves R2. With KNEE the register
value and h = 16383 - KNEE::

    count = 0:   knee = 16383,  slope = 65535                (no clip)
    count > 0:   r  = h + peak                               (1 to 262128)
                 sh = 0 and b = r                            if r < 4096
                 sh = bitlen(r) - 12 and b = min(4095, rnd(r, sh))  otherwise
                 g  = gain of b, as in section 3.3 (b floored at 256 there)
                 knee  = KNEE
                 slope = min(65535, rnd(h x g, 7 + sh))

The sequence uses the KNEE value in force when it starts, even if a frame
start falls inside it. This maps the zone's largest c, 16383 + peak, to about
16383. For r below 256
the floor of the reciprocal makes the slope steeper than h / r. The frame
sequence took 218 cycles with advance high, counted as for the row change,
before r and the zone word written to the memory gained registers of their
own, which add one cycle of latency each.
Its reciprocal slots move only with advance, so output stalls lengthen it in
cycles but not in beats. A frame needs at least 512 beats with DE low between
its last active line and the first active line of the next frame (the
required vertical blanking).

5.5 Short blanking
------------------

With blanking shorter than sections 5.3 and 5.4 require, the block neither
loses a pixel nor changes its latency, and every sequence runs to its end. The
reciprocal slots of the frame sequence are then taken only from beats with DE
low, so the sequence continues in later blanking. A row change or frame end
that occurs while a sequence is still running is not started: that row's
statistics stay in the accumulators and add into the next row, and the knee
registers keep their content. Pixels that
reach G1 before the knee registers are loaded use the parameters held at the
time. A vertical blanking counts with the frame that it precedes. Skipped
sequences leave statistics words of an earlier frame in the zone memory, so
the frame after a frame with short blanking can be compensated from partly
stale statistics. From the second frame after the last frame with short
blanking on, the output is again exactly as the model gives.

5.6 Initialization
------------------

After the pixel domain leaves reset, the zone unit writes the neutral
parameters (knee 16383, slope 65535) into all 96 parameter words, with the
knee registers reset to the same values. pix_in_ready stays low until this
is done (about 100 cycles). The statistics words need no initialization,
because every statistics word is written in a frame before the frame sequence
reads it, provided the blanking is as required.

6 Tables and the write queue
============================

6.1 Tables
----------

Software writes the tables through TABLE_ADDR and TABLE_DATA (interface
specification, section 3). Each accepted TABLE_DATA write puts one entry
{select, index, data} into the queue.

======= ================== ====================== ===========================
Select  Table              Index                  Data
======= ================== ====================== ===========================
0       degamma points     0 to DEGAMMA_POINTS-1  [13:0] point
1 to 3  lane 0 red, green, 0 to 255               [31:12] slope, [11:0] point
        blue regamma
4 to 6  lane 1 red, green, 0 to 255               as above
        blue regamma
7       reserved           -                      refused with ERROR
======= ================== ====================== ===========================

A degamma entry with an index of DEGAMMA_POINTS or more is drained and has no
effect.

6.2 Queue
---------

The queue is an asynchronous FIFO of 8 entries, written on hclk and read on
pclk, with Gray-coded pointers. Each pointer reaches the other side through
three flop stages. The entry storage is written on hclk and not reset. The
pixel side pops the head entry into a write register and writes it into its
table as soon as the drain rule allows, one entry a cycle at most. An entry
leaves STATUS.LEVEL only when its table write is made, so eight entries that
cannot drain fill the queue. Entries are
written in the order they were accepted; a blocked head entry holds back the
entries behind it.

6.3 Drain rule
--------------

An entry is written only into a table that no active beat is about to read,
so a line is compensated wholly with the old or wholly with the new value of
each entry. Here an active beat is a beat with DE high or a bubble that
carries DE high (section 2.1), so a gap inside a line never lets an entry
drain.

* A degamma entry is written in a cycle with no active beat in D1 (that is,
  in the P0 register).
* A regamma entry is written in a cycle whose closing edge does not capture an
  active beat's address: there is no active beat in K2 (held in the K1
  register, whose address K2 forms) and, while advance is low, none in M1
  either (its address is in the SRAM and its entry still on A_DOUT).

With pix_out_ready high, the queue drains in horizontal and vertical blanking
only. An 8-entry queue empties in any horizontal blanking of 12 beats or more,
and in one of 8 beats when its entries all go to degamma or all to regamma
tables.

7 Clocks and clock domains
==========================

7.1 Clocks
----------

pclk clocks the pixel pipeline, the zone unit, the pixel side of the queue,
the frame bus and the pixel copies of the registers. hclk clocks the AHB
slave, the registers and the fabric side of the queue. The two clocks are
asynchronous. In the scan shift mode both run at 20 MHz.

7.2 Register transfer
---------------------

The pixel domain uses CONTROL.ENABLE, ZONE.WIDTH, ZONE.HEIGHT and KNEE. The
fabric side sends all four as one bundle through a four-phase request and
acknowledge handshake: it holds the bundle in a register, raises the request,
and the pixel side, seeing the request through a two-stage synchronizer,
copies the bundle into its pending register and raises the acknowledge. A
write to any of these registers marks the bundle for sending, and a bundle
marked while a transfer is running is sent after it, so the last written
values always arrive. The pending values take effect at the next frame start
(section 5.1). STATUS.SYNC_BUSY is set while a bundle is marked or in flight.

7.3 Crossings
-------------

=========================== ========== ======== ==================================
Signal                      From       To       Scheme
=========================== ========== ======== ==================================
prst_n                      pin        pclk     reset synchronizer, 2 stages
pixel-domain reset          pclk       hclk     synchronizer, 2 stages (flush, no reset)
hresetn                     hclk       pclk     synchronizer, 2 stages (flush)
bundle request              hclk       pclk     synchronizer, 2 stages
bundle data                 hclk       pclk     qualified by the request
bundle acknowledge          pclk       hclk     synchronizer, 2 stages
queue write pointer (Gray)  hclk       pclk     synchronizer, 3 stages
queue read pointer (Gray)   pclk       hclk     synchronizer, 3 stages
queue entries               hclk       pclk     qualified by the write pointer
=========================== ========== ======== ==================================

Every crossing path is bounded to one pclk period (7.27 ns) with the clock
latency ignored.

8 Resets
========

8.1 Reset inputs
----------------

prst_n resets the pixel domain. It is asserted asynchronously and released
through a two-stage synchronizer on pclk. hresetn is the fabric's bus reset,
already released synchronously to hclk; it resets the AHB slave and registers
directly, so the slave takes a transfer in the first cycle after release, and
passes through a synchronizer only where it enters the pixel domain. Every
flop of a domain has an asynchronous reset from that domain's reset, except
the following, which have no reset: the queue storage, the frame bus stages,
the fabric side's bundle register of the register handshake (section 7.2),
and the fabric side's view of the pixel reset (section 8.2).

8.2 Reset of the pixel domain alone
-----------------------------------

prst_n clears the pipeline (beats in flight are lost), the output buffer
(pix_out_valid low), the zone unit, the degamma points (to the ramp of
section 3.2), the pixel side of the queue and the pixel copies of the
registers (to their reset values, so compensation is off). pix_in_ready
stays low until the zone memory is initialized after release. The regamma
tables must be reloaded.

The fabric side sees the reset through its flush synchronizer. While it is
seen, and for two hclk cycles after it ends, the fabric side clears its queue
write pointer, shows LEVEL as 0, refuses every TABLE_DATA write with an ERROR
response, and shows STATUS.PBUSY. When it first sees the reset it clears
CONTROL.ENABLE once and sets the sticky STATUS.PRESET, and it restarts its
half of the handshake with the bundle marked, so the pixel side receives the
other registers again (with ENABLE clear).

The flush synchronizer, the two stages that extend PBUSY and a record of a
pixel reset seen during hresetn have no reset, and they keep sampling on hclk
through hresetn. The fabric side's view of the pixel reset is therefore valid
from the first cycle after hresetn, whichever reset ends first. The record
sets PRESET at the first hclk edge after hresetn, even where that pixel reset
has ended by then.

The AHB slave keeps running. Register reads and writes are answered as usual,
and a register written while PBUSY is set (ENABLE included) is sent with the
bundle.

8.3 Reset of the fabric domain alone
------------------------------------

hresetn resets the registers to their reset values, the fabric side of the
queue and its half of the handshake. The pixel side sees the reset through
its flush synchronizer: while it is seen and for two pclk cycles after, it
clears its read pointers, discards the entry in its write register, and
drains nothing. Its write-pointer synchronizer is not cleared. The fabric
write pointer stays at zero for the whole of hresetn (at least 8 pclk
cycles), so all three stages hold zero before the flush ends. Only whole
entries are ever written into a table. The pixel side restarts its half of the handshake, and the fabric
side, with the bundle marked at reset, sends the reset values, which take
effect at the next frame start. Pixels keep flowing throughout.

8.4 Flush timing
----------------

Each flush is asserted and released synchronously in the surviving clock, so
that no pointer, flag or table input there changes between clock edges. A
reset also changes the other side's pointer at once; because that pointer
reaches the surviving side through three stages and the flush through two,
the flush is in force before the changed pointer can be seen, even when the
first stages resolve a cycle apart.

8.5 Minimum reset lengths
-------------------------

================ ======================= ========================================================
Reset            Minimum low time        Derivation
================ ======================= ========================================================
prst_n           100 ns (5 hclk cycles)  fabric flush seen within 3 hclk cycles, queue pointer
                                         cleared at the next edge (80 ns); one cycle of margin
hresetn          3 hclk cycles (60 ns)   pixel flush seen within 3 pclk cycles, read pointer
                                         cleared at the next edge (29 ns), so the fabric side
                                         leaves reset reading a cleared pointer; margin to 60 ns
Both together    each its own minimum    see below
================ ======================= ========================================================

When the two resets overlap, each keeps its own minimum. Because the fabric
side's view of the pixel reset samples through hresetn (section 8.2), PBUSY
is valid from the first cycle after hresetn. A table write accepted before
the pixel reset is seen is discarded by the flush that follows, as for a
pixel reset alone, and no write is accepted while PBUSY is set. The hclk
synchronizers of the read pointer and the acknowledge restart at zero with
hresetn. The pixel side has already cleared both, because it sees the fabric
reset within 3 pclk cycles. At power-up the fabric side's view of the pixel
reset starts unknown, and its synchronizer shows the pixel reset from its
second hclk edge, within the 3-cycle minimum of hresetn.

9 Clock gating and scan
=======================

Clock gates are sg13g2_slgcp_1 cells behind a wrapper (rtl/nefta_clock_gate.sv),
one per pipeline stage and lane and per register bank. Their test enable is
scan_en. The pclk tree of section 10 clones every pclk gate by the
location of its registers. A clone
takes its gate's clock, enable and test enable, so a register sees the same
gating and scan behaviour as in the RTL, and it is named after its gate
with the suffix _clone_N.

Full scan replaces every flop. Chain 7 holds the hclk domain, chains 0 to 6
the pclk domain, split evenly and stitched by placement. No chain ends on the
first stage of a synchronizer. In test_mode every asynchronous reset is taken
from its reset port directly, bypassing the reset synchronizer. Each scan_out
is gated with test_mode, so it is low in the functional mode. In the RTL,
scan_out[i] is test_mode AND scan_in[i]; scan insertion puts chain i between
the two.

10 Clock plan
=============

pclk enters at the middle of the west edge. Its tree runs a trunk east along
the middle band and branches north and south to the lanes, with clusters of
at most eight sinks (the kit's fanout limit). The SRAM clock pins are on a
branch planned to arrive about 0.4 ns before the lane registers, which helps
both the read path of section 4 and the macros' input hold. Registers at ports
are held within 300 ps of the mean arrival, and port budgets count from that
mean. hclk enters on the north edge above the fabric interface and has a small
tree of its own.

Each pclk clock gate is cloned by location before the tree is built (release
1.2). Its registers are cut into groups of at most eight within 80 um (half
perimeter), and each group gets a clone of the gate with an sg13g2_buf_4 at
the group's centre, which drives the group's clock pins. Every clone then
drives one buffer input and has the same delay, while the buffer's delay
follows the size and spread of its group. The clone's clock pin is a sink of
the tree like an ungated register's. The tree is built with the registers
held off the clone nets, from sg13g2_buf_8 buffers up to 400 um apart under
an sg13g2_buf_16 root, in clusters of at most eight sinks within 60 um. Its
root lands at the centre of the sinks in the middle band, so the root wire
and the buffers on it form the trunk. Clock wires are routed on Metal4 and
Metal5.

The tree builder sees no delay through a clone and its buffer, so it leaves
the ungated registers early. The ungated subtree therefore gets a common
delay at its root, as far as its latest leaf allows, and every leaf whose
registers still arrive more than 50 ps before the median of the clones'
registers gets sg13g2_buf_2 pads at its clock input, one per pass, on
parasitics estimated from placement. Clones, leaf buffers and pads are
legalized before they are measured. A leaf buffer that lands over 20 um
from its clone is moved next to it, so that the buffer drives the long wire
and not the clone. A pad that lands over 20 um from its leaf is placed at
the driver of its input net instead, or taken out if it cannot stay within
20 um there either. Each SRAM clock pin joins the net of
the ungated tree whose arrival is nearest to 0.4 ns before the mean
register arrival at the slow corner.

The hclk tree is built by the tree builder alone, with each hclk gate's
subtree below it. In this flow the SRAM read registers are also fixed
within 80 um of their SRAM outputs after global placement, the global-route
repair runs on the first routes and routes the design again after it, and
the routed clock moves are undone when they take the register skew over
300 ps or a clock pin's slew over 150 ps. The routed ECO also sizes the tree
buffer above a clone, and sizes hold paths down at the fast corner.

The budgets of the pclk tree are given below. All apply at the slow
corner. The sign-off command checks the clock-pin slew at the typical
corner, where it is lower.

==================================== ============ ==================================
Figure                               Budget       Reason
==================================== ============ ==================================
pclk skew between registers          300 ps       comes off the 7.05 ns left after
                                                  uncertainty on the worst path
Port registers from mean arrival     300 ps       port budgets count from the mean
SRAM clock pins                      0.4 ns early read path and macro input hold
pclk insertion delay                 2.0 ns       5% derate on the unshared part
Clock-pin slew                       150 ps       sign-off limit
==================================== ============ ==================================

The 300 ps skew budget is 4% of the period. Insertion delay is
bounded by the 5% OCV derate. The late launch and early capture derates take
about 10% of the clock path that two registers do not share, so each 1 ns of
unshared insertion costs about 0.1 ns of setup slack, and an insertion delay
under 2.0 ns keeps that cost under 0.2 ns. hclk is asynchronous to pclk, so
its insertion delay is bounded only by its own 20 ns period.

A port register is any register on a timing path from an input port or to
an output port of its clock. This includes the zone memory's capture
registers (zone_read_q), whose load enable depends on pix_in_valid and
pix_in_de, so their clock arrival is charged to those ports' budgets like
that of the P0 registers.

10.1 Release 1.1's tree
-----------------------

Release 1.1 was built without clones (``make TREE=gates`` builds it). The
tree builder places the pclk root buffer at the centre of the sinks, which
lies in the middle band, so the wire from the west pin and the balancing
buffers on it form the trunk. Tree buffers (sg13g2_buf_8 and sg13g2_buf_16)
are spaced up to 400 um apart, and clock wires are routed on Metal4 and
Metal5. Each clock gate drives a subtree of its own. A gated net that the
builder leaves with more than eight sinks is split by location into groups
of at most eight, each behind an sg13g2_buf_8. Each SRAM clock pin joins the
net of the ungated tree whose arrival is nearest to 0.4 ns before the mean
register arrival at the slow corner. Its pclk register skew was 0.524 ns at
the slow corner, over the budget, because a gated register hung two buffer
levels below its gate and an ungated one a single leaf below the trunk
(runs/clock_tree.rst, sections 1 to 5).

11 Floorplan and power
======================

11.1 Sizes
----------

The size was estimated at about 34,000 cells. Synthesis gives 55,346 logic
cells (buffers and ties excluded) at 17 degamma points, the smallest count
that the plan accepts. Each lane holds about 13 multipliers (two Newton
steps, three gain, three knee, three regamma and the degamma interpolation),
built as carry-save trees to meet the 7.27 ns stages, and maps to about
25,700 logic cells. Nothing is padded or cut to approach the estimate.

The macros take 6 x 416.64 x 118.78 + 784.48 x 118.78 = 390,111 um2. With
about 0.62 mm2 of standard cells after scan, clock tree and repair, 53%
utilization gives a core of 1.906 mm2, which is 1,691 x 1,127 um at 1.5:1. The
outline is set at RTL freeze from the measured area.

The RTL was frozen with the first routed passes (runs L and N in the run
table). The routed design of run N holds 932,438 um2 of standard cells
without fill (antenna diodes included) and 390,111 um2 of macros,
1,322,550 um2 in all. At 53% utilization in a 1.5:1 rectangle, with the
core rounded up to the site and row grid, the frozen outline is:

============ ============ ============ ==============
Outline      Width um     Height um    Area um2
============ ============ ============ ==============
Core         1,934.88     1,292.76     2,501,336
Die          1,954.88     1,312.76     2,566,288
============ ============ ============ ==============

The core starts on the site and row grid, so the die's margins are 10.08 um
west, 9.92 um east, 11.34 um south and 8.66 um north. Runs L and N were placed on a
core of 1,898.40 x 1,262.52 um (55.2%), sized before synthesis from the
estimated growth.

A row of three regamma SRAMs with 10 um gaps is 3 x 416.64 + 2 x 10.08 =
1,270.08 um. With the 100 um frame-bus channel this leaves a west strip of
564.80 um in the frozen core.

11.2 Regions
------------

The floorplan follows the data flow from west to east. Lane 0 occupies the
north half and lane 1 mirrors it in the south half. The regions are listed
below with their extent in the core, which runs from (10.08, 11.34) to
(1944.96, 1304.10) um.

============================ ===================================================
Region                       Content
============================ ===================================================
West strip, x to 574.88      P0 registers, degamma and reciprocal of each lane;
                             the degamma points in the middle
Channel, x 574.88 to 674.88  frame bus, macro-free; stage 1 at the north edge,
                             stage 2 at the south edge
North row, from x 674.88     lane 0 regamma SRAMs r, g, b, R0 (pins facing
                             south), 10.08 um apart, flush with the east edge
South row, from x 674.88     lane 1 regamma SRAMs, MX (pins facing north)
Colour strips                below (lane 0) or above (lane 1) each SRAM, that
                             colour's linear value, gain clone, G1, K1, K2,
                             capture, I1 and T1 logic; P1 at the east edge
Middle band, 160 um tall     zone unit, from the red column's east edge to the
                             zone memory's pins
Zone memory, x 1812.96       R270, upright with its pins facing west, centred
                             vertically (y 264.60 to 1049.08)
North-west corner            AHB slave, registers and queue write side
============================ ===================================================

The regions guide placement and are not fences. The frame bus runs vertically
on Metal2 and Metal4; over a macro only Metal5 is free for signals, so no SRAM
may sit in the channel.

The zone memory is 784.48 um long and blocks Metal1 to Metal4. Laid flat
across the middle band it cut every vertical route between the lanes over
its length, and the zone unit's registers gathered on its pin side inside
lane 1's colour strips, which pushed lane 1's blue G1 multiply into the west
strip (run N). Its traffic is the 64-bit read and write words and the
address, all to the zone unit, and only in blanking. The zone unit's own
traffic is the knee registers to the zone select of all six colour strips
and the statistics from their G1 stages. The zone unit therefore takes the
middle band between the two lanes, and the memory stands upright at the east
end of that band, where the lanes pass nothing north or south. Horizontal
Metal5 crosses it to the east edge. It stands 13.2 um back from the core's
east edge, so that a VDD TopMetal1 strap crosses its short VDD pins a
quarter of their length from the pin edge (section 11.3), and the strip
east of it holds no cell rows.
The east output pins of each lane lie in the gaps of about 134 um between
the memory and the SRAM rows.

Each colour's linear value starts at the west end of its strip, so the wire
from the degamma in the west strip falls to D2, which has slack to spare,
rather than to the G1 multiply.

11.3 Power grid
---------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails under every
cell row and vertical TopMetal1 straps, 4 um wide, one of each net every
45.6 um, which are the block's VDD and VSS pins. The rails meet the straps in
via stacks at every crossing. Metal5 carries no straps over the standard
cells, for two reasons. Horizontal Metal5 straps parallel to the rails block
the rail-to-TopMetal1 stacks (pdngen stops with PDN-0179 on such a grid),
and Metal5 is the only signal layer that crosses the SRAMs, so it is kept for
signals. The regamma SRAMs get a macro grid of horizontal Metal5 straps
(2 um, 12 um pitch) that crosses their upright Metal4 supply pins (VDD,
VDDARRAY, VSS) and meets the TopMetal1 straps. The zone memory stands upright,
so its Metal4 supply pins lie across the TopMetal1 straps and meet them in
via stacks without Metal5 straps. No shape is drawn on TopMetal2, which
belongs to the chip. Static IR drop stays within 3% per rail with the supply
fed at the crossings of the chip's TopMetal2 straps. The grid as built drops
0.075% on VDD and 0.118% on VSS (run Y, make signoff).

For the IR check the chip's TopMetal2 straps are taken as horizontal, one of
each net every 100 um. The first VDD strap lies 50 um above the lower core
edge and each VSS strap midway between two VDD straps. The block is fed only
where such a strap crosses one of its TopMetal1 straps of the same net (546
points on VDD and 516 on VSS in the frozen floorplan), so the drop along the
TopMetal1 straps between crossings counts.
