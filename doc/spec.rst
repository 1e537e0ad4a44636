.. ------------------------------------------------------------------------------
.. spec.rst    Specification of the VPD block
.. ------------------------------------------------------------------------------

=======================
VPD Block Specification
=======================

The VPD block is the view pairing and material decomposition unit of the gantry-side data
processor of a 64-row fast-kVp-switching CT scanner. One block serves one sector of 4,096
channels (8 rows by 512 columns). Each log-normalized sample that arrives on the west port
reads its channel from the two stored views of the sector and overwrites the older one.
The resampler interpolates the opposite-energy value on the same ray, a per-column quadratic
gives seed values for water and iodine, and one Newton step on the per-column forward model
refines them. The two line integrals leave on the east port with flags and tags. A ring
node on a separate clock carries configuration, calibration writes and status counters.

The block is one flat level, module ``vpd``, in IHP SG13G2 with nine
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs. Its ports, stream rules, ring commands and
registers are given in the VPD Block Interface.


1 Main figures
==============

The main figures of the block are given in the following table.

==================  ==========================================================================
Item                Value
==================  ==========================================================================
core_clk            120 MHz (8.333 ns), setup at slow_1p08V_125C, hold also at fast_1p32V_m40C
ring_clk            25 MHz (40 ns), asynchronous to core_clk
Ray slot            ``CYCLES_PER_RAY`` core cycles, 2 or 3, planned 3 (written CPR below)
Throughput          one ray per slot, 40 M rays/s at CPR = 3 and 60 M rays/s at CPR = 2,
                    against 33 M rays/s for a sector at 8,000 views/s
Latency             L = 45 core cycles at CPR = 3 and 41 at CPR = 2, the same for all rays
Memories            nine 512x64 single-port SRAMs, four for views and five for coefficients
Size                about 50,000 placed cells planned (first planned at 32,000),
                    49,769 placed at CPR = 3 (section 9)
Modes               ``func``, and ``shift`` (scan shift with both clocks at 25 MHz)
==================  ==========================================================================


2 Function
==========

2.1 Rays
--------

The sample of view n+1 at a channel produces the ray of view n at the same channel.
The inputs of that ray are given in the following table.

=====  ==================================================================  ================
Name   Meaning                                                             Format
=====  ==================================================================  ================
a      sample of view n-1 at the channel, same kV as the arriving sample   unsigned Q4.12
b      the arriving sample of view n+1                                      unsigned Q4.12
c      sample of view n at the channel, opposite kV                        unsigned Q4.12
kvn    kV of view n (0 low, 1 high), the inverse of the arriving view's    1 bit
=====  ==================================================================  ================

2.2 Notation and formats
------------------------

Qm.n is a two's complement number with m integer bits and n fraction bits, 1 + m + n bits
in all. An unsigned Qm.n has no sign bit. Q.n denotes an exact sum of products with n
fraction bits and as many integer bits as it needs. Each product is the exact product of
two 16-bit signed operands. The arithmetic uses the following three functions, where s is
at least 1.

.. math::

   \operatorname{rsh}(x, s) &= \left\lfloor \frac{x + 2^{s-1}}{2^{s}} \right\rfloor \\
   \operatorname{sat16}(x) &= \min\bigl(\max(x, -32768),\ 32767\bigr) \\
   \operatorname{clampu16}(x) &= \min\bigl(\max(x, 0),\ 65535\bigr)

rsh rounds half up and is an arithmetic shift. A value is called saturated when sat16
changes it. The formats of the intermediate values are given in the following table.

=========================================  ==============  ==================================
Values                                     Format          Note
=========================================  ==============  ==================================
a, b, c, interp, pL, pH                    unsigned Q4.12
xL, xH                                     Q4.11           0 to 32767
WEIGHT_LOW, WEIGHT_HIGH                    unsigned Q0.15  used as a non-negative operand
sLL, sLH, sHH, sWW, sWI, sII               Q8.7
linW, linI, linL, linH, eL, eH             Q.23            exact
W0, I0, W1, I1, water, iodine              Q4.11           W1 and I1 exact before clamping
clamp limits (WATER_MIN and so on)         Q4.11
J00, J01, J10, J11                         Q3.12
rL, rH, nW, nI                             Q2.13
D                                          Q.24            exact, abs(D) < 2\ :sup:`31`
m                                          unsigned Q1.14  16384 to 32767
y0, y1                                     unsigned Q0.15
t                                          Q1.14
=========================================  ==============  ==================================

2.3 Coefficients
----------------

Each column has 20 signed 16-bit coefficients. Index 0 and 1 of each group of five are
Q3.12, and index 2 to 4 are Q0.15. The coefficients and the terms they weight are given in
the following table.

========  ==========  =====================================================
Index     Names       Use
========  ==========  =====================================================
0 to 4    c0 to c4    seed water, terms pL, pH, pL\ :sup:`2`, pL pH, pH\ :sup:`2`
5 to 9    d0 to d4    seed iodine, same terms
10 to 14  a0 to a4    forward model at low kV, terms W, I, W\ :sup:`2`, W I, I\ :sup:`2`
15 to 19  b0 to b4    forward model at high kV, same terms
========  ==========  =====================================================

2.4 Resampler
-------------

The resampler interpolates the value of the arriving kV at view n from views n-1 and n+1
and pairs it with the measured value of view n.

.. math::

   w &= \text{WEIGHT\_LOW if } kvn = 0, \text{ else WEIGHT\_HIGH} \\
   d &= \operatorname{sat16}(b - a) \\
   \mathit{interp} &= \operatorname{clampu16}\bigl(a + \operatorname{rsh}(d\,w, 15)\bigr) \\
   (p_L, p_H) &= (c, \mathit{interp}) \text{ if } kvn = 0, \text{ else } (\mathit{interp}, c) \\
   x_L &= \lfloor p_L / 2 \rfloor, \qquad x_H = \lfloor p_H / 2 \rfloor

2.5 Seed
--------

The seed evaluates the inverse polynomial in two steps, S1 and S2.

.. math::

   s_{LL} &= \operatorname{sat16}(\operatorname{rsh}(x_L x_L, 15)), \quad
   s_{LH} = \operatorname{sat16}(\operatorname{rsh}(x_L x_H, 15)), \quad
   s_{HH} = \operatorname{sat16}(\operatorname{rsh}(x_H x_H, 15)) \\
   \mathit{lin}_W &= c_0 x_L + c_1 x_H, \qquad \mathit{lin}_I = d_0 x_L + d_1 x_H \\
   W_0 &= \operatorname{sat16}\bigl(\operatorname{rsh}(\mathit{lin}_W
          + 2 (c_2 s_{LL} + c_3 s_{LH} + c_4 s_{HH}), 12)\bigr) \\
   I_0 &= \operatorname{sat16}\bigl(\operatorname{rsh}(\mathit{lin}_I
          + 2 (d_2 s_{LL} + d_3 s_{LH} + d_4 s_{HH}), 12)\bigr)

2.6 Newton step
---------------

Step N1 forms the squares, the linear terms and the Jacobian of the forward model at the
seed. Step N2 forms the residuals and the determinant.

.. math::

   s_{WW} &= \operatorname{sat16}(\operatorname{rsh}(W_0 W_0, 15)), \quad
   s_{WI} = \operatorname{sat16}(\operatorname{rsh}(W_0 I_0, 15)), \quad
   s_{II} = \operatorname{sat16}(\operatorname{rsh}(I_0 I_0, 15)) \\
   \mathit{lin}_L &= a_0 W_0 + a_1 I_0, \qquad \mathit{lin}_H = b_0 W_0 + b_1 I_0 \\
   J_{00} &= \operatorname{sat16}(\operatorname{rsh}(2^{14} a_0 + 2 a_2 W_0 + a_3 I_0, 14)) \\
   J_{01} &= \operatorname{sat16}(\operatorname{rsh}(2^{14} a_1 + a_3 W_0 + 2 a_4 I_0, 14)) \\
   J_{10} &= \operatorname{sat16}(\operatorname{rsh}(2^{14} b_0 + 2 b_2 W_0 + b_3 I_0, 14)) \\
   J_{11} &= \operatorname{sat16}(\operatorname{rsh}(2^{14} b_1 + b_3 W_0 + 2 b_4 I_0, 14)) \\
   e_L &= 2^{12} x_L - \mathit{lin}_L - 2 (a_2 s_{WW} + a_3 s_{WI} + a_4 s_{II}) \\
   e_H &= 2^{12} x_H - \mathit{lin}_H - 2 (b_2 s_{WW} + b_3 s_{WI} + b_4 s_{II}) \\
   r_L &= \operatorname{sat16}(\operatorname{rsh}(e_L, 10)), \qquad
   r_H = \operatorname{sat16}(\operatorname{rsh}(e_H, 10)) \\
   D &= J_{00} J_{11} - J_{01} J_{10}

With water and iodine ordered against low and high kV, D is negative for realistic
coefficients, so the reciprocal works on its magnitude and keeps its sign.

2.7 Reciprocal
--------------

The step is ill-conditioned when the magnitude of D is below the threshold.

.. math::

   \mathit{ill} = \bigl(\lfloor |D| / 2^{8} \rfloor < \max(\text{DET\_THRESHOLD}, 1)\bigr)

When the step is not ill-conditioned, abs(D) is at least 256 and the reciprocal of its
normalized value is found by a table and one refinement.

.. math::

   k &= \lfloor \log_2 |D| \rfloor, \qquad 8 \le k \le 30 \\
   m &= \lfloor |D| \cdot 2^{14-k} \rfloor \\
   y_0 &= T[\lfloor m / 2^{8} \rfloor - 64] \\
   e &= m\,y_0 \\
   t &= \operatorname{sat16}(\operatorname{rsh}(2^{30} - e, 15)) \\
   y_1 &= \min(\operatorname{rsh}(y_0\,t, 14),\ 32767)

The table holds T[i] = round(2\ :sup:`22` / (129 + 2i)) for i = 0 to 63, which is
2\ :sup:`15` / (1 + (i + 0.5)/64). No entry is a tie. The entries are given in the following
table, eight to a row.

=====  =====  =====  =====  =====  =====  =====  =====  =====
i      +0     +1     +2     +3     +4     +5     +6     +7
=====  =====  =====  =====  =====  =====  =====  =====  =====
0      32514  32018  31536  31069  30615  30175  29747  29331
8      28926  28533  28150  27777  27414  27060  26715  26379
16     26052  25732  25420  25116  24818  24528  24245  23967
24     23697  23432  23173  22920  22672  22429  22192  21960
32     21732  21509  21291  21077  20867  20662  20460  20262
40     20068  19878  19692  19508  19329  19152  18979  18809
48     18641  18477  18316  18157  18001  17848  17697  17549
56     17404  17261  17120  16981  16845  16710  16578  16448
=====  =====  =====  =====  =====  =====  =====  =====  =====

When the step is ill-conditioned, k, m, y0, e, t and y1 are not used.

2.8 Update and clamp
--------------------

Step N3 forms the numerators of the solution of the 2x2 system, and step F scales them by
the reciprocal.

.. math::

   n_W &= \operatorname{sat16}(\operatorname{rsh}(J_{11} r_L - J_{01} r_H, 12)), \qquad
   n_I = \operatorname{sat16}(\operatorname{rsh}(J_{00} r_H - J_{10} r_L, 12)) \\
   \Delta_W &= \pm \operatorname{rsh}(n_W\,y_1,\ k - 7), \qquad
   \Delta_I = \pm \operatorname{rsh}(n_I\,y_1,\ k - 7)

The sign is minus when D is negative, and it is applied after the rounding shift. The
shift k - 7 follows from the formats, because a Q4.11 step is n\ :sub:`W` 2\ :sup:`22` / D
and 1/abs(D) is y\ :sub:`1` 2\ :sup:`-(k+15)`. The results are clamped as follows.

.. math::

   (W_1, I_1) &= (W_0, I_0) \text{ if ill, else } (W_0 + \Delta_W,\ I_0 + \Delta_I) \\
   \mathit{water} &= \min(\max(W_1, \text{WATER\_MIN}), \text{WATER\_MAX}) \\
   \mathit{iodine} &= \min(\max(I_1, \text{IODINE\_MIN}), \text{IODINE\_MAX})

W1 and I1 are exact integers of up to 31 bits. If a lower limit is above its upper limit,
the result is the upper limit.

2.9 Flags
---------

Three of the four flags come from the arithmetic, as given in the following table. The
stale flag comes from the view state and is described in the VPD Block Interface.

=====  ==================================================================================
Flag   Set when
=====  ==================================================================================
ill    ill is true
clamp  water differs from W1, or iodine differs from I1
range  not ill, and any of rL, rH, nW, nI is saturated
=====  ==================================================================================


3 Units and pipeline
====================

3.1 Units
---------

The block contains the units in the following table, one module per file. SRAMs, clock
gates and synchronizers sit behind the wrappers ``sram_512x64``, ``clock_gate``, ``sync2``
and ``reset_sync``.

===========  ========  =====  ==============================================================
Unit         Stages    SRAMs  Function
===========  ========  =====  ==============================================================
stream_in    1 to 2           west port register, slot rule, position and view checks
view_buffer  2 to 5    4      reads both stored views, writes the new sample, lane select
resampler    5 to 9           interpolation and pairing
calib_store  7 to 19   5      coefficient reads per ray, coefficient writes from the ring
seed         9 to 19          quadratic inverse polynomial, steps S1 and S2
newton       19 to 44         steps N1, N2, reciprocal, N3, F, update and clamp
stream_out   5 to 45          tag delay line, east port register, ray counting, in-flight
ring_node                     ring register stage, frames, crossings, configuration, counters
===========  ========  =====  ==============================================================

3.2 Stages
----------

Stage i is the register bank visible in cycle i, where the sample is on the west pins in
cycle 0 and is captured at the edge that ends it. Each bank is loaded once per ray, with
the ray valid delayed to its stage as the enable of its clock gate, so it holds its value
for at least CPR cycles. The stages at CPR = 3 are given in the following table.

=====  ======================================================================================
Stage  Contents
=====  ======================================================================================
1      west port register (no logic before it)
2      slot rule, position and view checks done, view SRAM address, MEN and REN for both pairs
3      view SRAM read, and the write registers of the sample's pair (MEN, WEN, bit mask)
4      256 DOUT bits captured at the SRAM pins
5      lane select gives a, b, c and kvn, ray valid, tags enter the delay line
6      d
8      product d w
9      xL, xH, and the calib0 word
14     S1 sums, and the calib1 and calib2 words
19     W0, I0, and the calib3 and calib4 words
24     N1 sums
29     residual sums eL and eH with their rounding constant, and D
30     abs(D), sign of D, ill, and rL, rH and the residual saturation as the N3 input bank
31     k and m
32     y0
34     e
35     t, nW and nI
38     y1, F input bank
42     step values, shifted and signed
43     W1 and I1, ill and range flags
44     water, iodine, clamp flag
45     east port register
=====  ======================================================================================

A configuration register is read in the cycle before the stage that it feeds. WEIGHT_LOW
and WEIGHT_HIGH are read in cycle 5 for stage 6, DET_THRESHOLD in cycle 29 for stage 30, and
the four clamp limits in cycle 43 for stage 44.

Each coefficient word is visible for only CPR cycles, because the next ray reloads the
capture register. The solver therefore carries a0 and a1 from stage 14 to stage 19 through
a delay line, and keeps copies of the calib3 and calib4 coefficients that N2 needs.

3.3 Product steps
-----------------

Each multiplier is a 16 x 16 signed multiplier with two register stages. Operand select,
Booth selection and carry-save reduction take the first cycle, and the carry-propagate add
takes the second, since one product takes about 6.8 ns at the slow corner. A step with K
independent products has its input bank at stage s and uses NM = ceil(K / CPR) dedicated
multipliers. Product j of the step, in the order of section 3.4, runs on multiplier
j mod NM in phase j div NM. The products of phase p are issued in cycle s + p, are ready at
s + p + 2, and are kept until the step's sums are registered at s + CPR + 2.

All products of one ray on one multiplier are issued within CPR cycles from the loading of
the input bank. The next ray loads that bank CPR or more cycles later, so products of two
rays cannot meet on a multiplier, whatever the spacing of the samples. Dependent products
lie in different steps and so do not share a multiplier. The steps and their multiplier
counts are given in the following table.

=====  ======  ========  ===========  ===========  ======
Step   Input   Products  Multipliers  Multipliers  Result
               K         at CPR 3     at CPR 2     at CPR 3
=====  ======  ========  ===========  ===========  ======
R      6       1         1            1            9
S1     9       7         3            4            14
S2     14      6         2            3            19
N1     19      15        5            8            24
N2     24      8         3            4            29
N3     30      4         2            2            35
E      32      1         1            1            35
Y      35      1         1            1            38
F      38      2         1            1            42
Total          45        19           25
=====  ======  ========  ===========  ===========  ======

Steps E (e = m y0) and Y (y1 from y0 t) are the two dependent products of the reciprocal,
each on a separate multiplier. The single-product steps R, E and Y do not wait for further
phases and register their results one cycle after the product is ready (xL and xH at 9, t
at 35, y1 at 38). N2 registers the residual sums and D at 29, and rL and rH are shifted
and saturated one cycle later, so N3 starts at 30. This costs no latency, because N3 still
finishes well ahead of the reciprocal. F registers its shifted and signed results one cycle
after its last product. The update registers W1 and I1 one cycle later, and the clamp
compare and select register the results one cycle after that.

3.4 Schedule at CPR = 3
-----------------------

The products of each step, phase by phase, are given in the following table. The issue
column gives the cycle in which the operands enter the multiplier, and the ready column the
stage at which the products are registered.

=====  =====  =====  ========  ========  ========  =======  =======  =====
Step   Phase  Issue  M0        M1        M2        M3       M4       Ready
=====  =====  =====  ========  ========  ========  =======  =======  =====
R      0      6      d·w                                             8
S1     0      9      xL·xL     xL·xH     xH·xH                       11
S1     1      10     c0·xL     c1·xH     d0·xL                       12
S1     2      11     d1·xH                                           13
S2     0      14     c2·sLL    c3·sLH                                16
S2     1      15     c4·sHH    d2·sLL                                17
S2     2      16     d3·sLH    d4·sHH                                18
N1     0      19     W0·W0     W0·I0     I0·I0     a0·W0    a1·I0    21
N1     1      20     b0·W0     b1·I0     a2·W0     a3·I0    a3·W0    22
N1     2      21     a4·I0     b2·W0     b3·I0     b3·W0    b4·I0    23
N2     0      24     a2·sWW    a3·sWI    a4·sII                      26
N2     1      25     b2·sWW    b3·sWI    b4·sII                      27
N2     2      26     J00·J11   J01·J10                               28
N3     0      30     J11·rL    J01·rH                                32
N3     1      31     J00·rH    J10·rL                                33
E      0      32     m·y0                                            34
Y      0      35     y0·t                                            37
F      0      38     nW·y1                                           40
F      1      39     nI·y1                                           41
=====  =====  =====  ========  ========  ========  =======  =======  =====

3.5 Latency
-----------

A sample on the west pins in cycle 0 gives its ray in the east port register in cycle L.
L is 4 CPR + 33 core cycles, 45 at CPR = 3 and 41 at CPR = 2. At CPR = 3 it is 7 below the
specification's bound of 52. The latency is the same for all rays, and the testbench checks
it on each one.


4 Memories
==========

4.1 SRAM macro
--------------

All nine SRAMs are the kit's 512x64 single-port macro, 784.48 um by 191.34 um, with all
signal pins on Metal2 along one long edge and the supply pins on Metal4 across the macro.
The arcs that bind, from the kit's Liberty, are given in the following table. The kit's
fast view is characterized at -55 C.

=========================  =====================  =====================
Arc                        Slow (1.08 V, 125 C)   Fast (1.32 V, -55 C)
=========================  =====================  =====================
A_CLK to A_DOUT            6.42 to 6.56 ns        2.35 to 2.41 ns
A_ADDR hold                up to 1.38 ns          up to 0.64 ns
A_DIN, A_BM hold           up to 1.22 ns          up to 0.48 ns
A_MEN, A_WEN, A_REN setup  up to 0.97 ns          up to 0.51 ns
=========================  =====================  =====================

The clock-to-output range covers loads up to 64 fF at a sharp clock. It rises to 6.73 ns
at the slowest clock slew in the table, so the clock slew at the SRAM clock pins is kept
small. The wrapper ``sram_512x64`` ties the BIST inputs to 0 and A_DLY to 1.

4.2 View buffer
---------------

The latest low-kV view is kept in pair L (``view_l0`` and ``view_l1``) and the latest
high-kV view in pair H (``view_h0`` and ``view_h1``). The address is the column, and each
word holds four rows as 16-bit lanes, as given in the following table.

=========  ============  ======================================
SRAM       Rows          Lane of row r
=========  ============  ======================================
view_l0    0 to 3        bits 16(r mod 4) + 15 to 16(r mod 4)
view_l1    4 to 7        same
view_h0    0 to 3        same
view_h1    4 to 7        same
=========  ============  ======================================

Each sample reads both pairs at its column from the stage 2 registers, which gives the
two 128-bit words of views n-1 and n at once. It then writes its lane of its pair
from the stage 3 registers, with the bit mask, at the same address. Accepted samples are
at least CPR cycles apart and CPR is at least 2, so the next sample's read always follows
this write.

4.3 Calibration store
---------------------

The coefficients are held in ``calib0`` to ``calib4``, at the column address. Each SRAM is
read once per ray, so that its word is visible at the stage where it is first used. The
map is given in the following table. The lanes are listed from bits 15:0 up to bits 63:48.

======  ==================  =================  ======================  ====================
SRAM    Lanes               Index              Visible at stage        Used by
======  ==================  =================  ======================  ====================
calib0  c0, c1, d0, d1      0, 1, 5, 6         9                       S1
calib1  c2, c3, c4, d2      2, 3, 4, 7         9 + (CPR + 2) = 14      S2
calib2  d3, d4, a0, a1      8, 9, 10, 11       14                      S2, and N1 by copy
calib3  a2, a3, a4, b0      12, 13, 14, 15     9 + 2(CPR + 2) = 19     N1, N2
calib4  b1, b2, b3, b4      16, 17, 18, 19     19                      N1, N2
======  ==================  =================  ======================  ====================

A coefficient write from the ring is carried out only while no ray is in flight, so no ray
mixes old and new coefficients and the write does not meet a read. A broadcast writes one
index into all 512 columns, one column per core cycle.


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clock domains are given in the following table.

=========  =======  =======  =====================================================================
Clock      func     shift    Contents
=========  =======  =======  =====================================================================
core_clk   120 MHz  25 MHz   stream, SRAMs, solver, configuration registers, counters
ring_clk   25 MHz   25 MHz   frame registers of the ring node, one pending request, read-back data
=========  =======  =======  =====================================================================

The SRAM clock pins are clocked about 0.4 ns ahead of the registers around them
(section 8.2).

5.2 Core reset
--------------

``core_rst_n`` is synchronized for both assertion and release. It passes two synchronizer
stages and then one more register, which drives the reset of the core domain. The output of
the second stage also blocks the inputs of the registers that drive A_MEN, so the SRAMs are
disabled one cycle before the domain enters reset. The edges, counted from the first
core_clk rising edge after ``core_rst_n`` changes, are given in the following table.

=====  ====================================================  ==================================
Edge   Assertion                                             Release
=====  ====================================================  ==================================
E1     first stage takes the new level                       first stage takes the new level
E2     second stage, SRAM enables blocked at their inputs    second stage, enables free
E3     SRAM enable registers load 0, last SRAM access,       domain reset released
       domain reset asserted
E4     no SRAM access                                        first sample taken
=====  ====================================================  ==================================

The SRAM clock edge of E3 comes about 0.4 ns early and still sees the enables loaded at
E2, so the access at E3 is the last one.

The registers that drive A_MEN, A_WEN, A_REN and A_ADDR have no reset input, so an
asynchronous reset cannot land inside the SRAM's setup and hold window. Their sources
do have a reset, which clears at slightly different times across the reset tree. If the
reset were asserted asynchronously during a calibration write, those registers could take
a mixture of old and cleared values and write another column's coefficients. Blocking
A_MEN one cycle before the domain reset avoids this, at the cost that core_clk must run
while ``core_rst_n`` is low. With ``test_mode`` = 1 the raw ``core_rst_n`` drives the domain
reset directly.

5.3 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a two-stage synchronizer
in the ring domain, so the first byte is taken at the third ring_clk edge after the rise.
With ``test_mode`` = 1 the synchronizer is bypassed.

5.4 Reset of one domain alone
-----------------------------

A core reset alone empties the pipeline, clears the view state, the counters and the
snapshot, restores the configuration, and makes the block wait for a view start. The ring
keeps forwarding frames and answers requests for the core as not accepted. A ring reset
alone clears the ring node, its pending request and its read-back data, while the stream
runs on with the configuration it holds. SRAM contents survive both. The outcomes at the
ports are listed in the VPD Block Interface.

5.5 Clock domain crossings
--------------------------

A request crosses from ring_clk to core_clk as a held payload with a four-phase level
request and acknowledge, so both lines low is the idle state after either reset. The
crossings are given in the following table. Each crossing path is bounded by a maximum
delay of one core_clk period (8.333 ns).

====================================  ==========  ==========  =====================================
Signal                                From        To          Scheme
====================================  ==========  ==========  =====================================
request                               ring_clk    core_clk    level through ``sync2``
acknowledge                           core_clk    ring_clk    level through ``sync2``
command, address, write data          ring_clk    core_clk    held while the request is high,
                                                              registers without reset
accepted, read data                   core_clk    ring_clk    held while the acknowledge is high
core in reset                         core_clk    ring_clk    level through ``sync2``
core reset tag                        core_clk    ring_clk    level through ``sync2``, changes only
                                                              while the core is seen in reset
ring's echo of the tag                ring_clk    core_clk    level through ``sync2``
ring in reset                         ring_clk    core_clk    level through ``sync2``
====================================  ==========  ==========  =====================================

The ring answers a request as not accepted while it sees the core in reset, and abandons a
raised request that the core has not acknowledged when it sees the core in reset. Its
request line is low from that ring_clk edge on for as long as it sees the core in reset.

The core shows its reset to the ring (``core_ready`` low) from the reset until the ring has
seen it, and takes no request before then. Each core reset takes a one-bit tag, the inverse
of the ring's echo as the core sees it in the first cycle after the reset. The ring copies
the tag to its echo only at edges at which it sees the core in reset, so the echo matches
the tag only after the ring has seen this reset, at an edge at which it has dropped every
request raised before it. The core raises ``core_ready`` when it sees the echo match the
tag with the request line low. An echo that the ring made for an earlier reset cannot match:
it is the value that the tag was chosen against. Resets that follow each other before
``core_ready`` rises share one low time of it, which the ring sees. The ring's echo
register is cleared by the ring reset. The tag register has no reset: it is loaded in every
cycle of the core reset and in the first cycle after it. At the rated clocks the ring sees
the core out of reset again at most ten ring_clk edges after the rise of ``core_rst_n``
(interface, section 6.2).

A request that the ring abandons is therefore never carried out after the core reset, and
one that the core took before the reset fell may have taken effect, as the interface allows.
Each request completes its handshake within a few core cycles, except a broadcast, which is
acknowledged after its 512 columns are written. If the ring is reset during a broadcast, the
core finishes it without an acknowledge and takes the next request only after it.

The node bench ``tb/ring_node_reset_tb.sv`` (``make check-ring-reset``) checks this against
core resets of two to five cycles, and of 20 to 60, near the B5 of CFG_WRITE, COEF_WRITE and
RESTART frames, resets that follow each other one to fifteen cycles apart, and a model of
the synchronizers in which a change near an edge resolves at random.

5.6 Modes
---------

The two modes are given in the following table.

=====  =======  =========  ========  ========
Mode   scan_en  test_mode  core_clk  ring_clk
=====  =======  =========  ========  ========
func   0        0          120 MHz   25 MHz
shift  1        1          25 MHz    25 MHz
=====  =======  =========  ========  ========

Sign-off's reset crossing entry applies in ``func`` only. ``shift`` has a separate entry,
because the synchronizer bypass sends the raw resets to the registers there.

5.7 Scan and clock gating
-------------------------

The flow stitches eight scan chains. Chains 0 to 6 hold the core_clk registers and are
balanced to within 5% of each other, and chain 7 holds the ring_clk registers, so no chain
crosses a domain. No chain ends on the first stage of a synchronizer.

Each register bank that loads once per ray is clocked through ``clock_gate``, which
contains ``sg13g2_slgcp_1``. Its enable is the ray valid delayed to the bank's stage, and
its test enable is ``scan_en``.

5.8 Clock tree
--------------

The tree builder treats the 136 clock gates of core_clk as sinks that carry their banks'
insertion delay. It builds the gates a tree of their own from the port, builds the 1,494
ungated registers a second tree, and delays the second tree with buffers so that both end
near the same mean arrival. Its sink buffers are the weakest that the capacitance limit
allows, and it adds no dummy loads, because the tree's own cells, nearly all
``sg13g2_buf_16`` at the full clock rate, took 19.3 of release 1.2's 40.0 mW.

Each gated bank is then rebuilt by place. Groups of up to eight registers are placed
behind an ``sg13g2_buf_8`` at their centre, groups of up to eight such buffers behind an
``sg13g2_buf_16``, and so on up to one root buffer on the gate. The builder's own tree for
a bank held 4.4 registers a leaf, because a bank's registers spread over a median of
246 um by 53 um and its clusters were limited to 60 um.

The banks and the leaves of the register tree are then balanced to the mean arrival of
the ungated registers at the slow corner. Each gate, and each leaf buffer of the register
tree, whose registers stand more than 0.04 ns off that mean is moved to the tap of its own
tree that brings them back, looked for within 150 um, then 300 um and 600 um. A tap takes
at most three new loads and keeps the fanout limit of 8, and tree buffers left without
loads are removed. A gate takes no tap driven by an ``sg13g2_buf_4``: the tap's arrival is
read before the move, and a weak driver slows most under a gate and its wire (on run 16's
tree a leaf of the gates' tree driven by an ``sg13g2_buf_4`` took 14 banks, one of them
480 um away, and left them 0.44 ns late). A group still off the mean then steps its leaf or root buffer one size
down when early or up when late. A path between the two trees shares no clock buffer, so
the 5% early and late derates act on the whole insertion delay of both ends. Each tree
keeps its taps to itself, so that paths between gated banks keep their common clock path.
The SRAM clock pins are hung on taps of either tree (section 8.2), and the leaves are
balanced again around them. An SRAM still more than 0.05 ns early after the last retap
gets an ``sg13g2_buf_4`` of its own beside its clock pin (on run 18 ``view_h0``, from an
advance of 0.588 ns to 0.402 ns on the tree's estimates). The tree's estimates can miss
what a long clock wire costs once routed: on run 20 calib3 and calib4 read 0.47 to 0.49 ns
at the tree and 0.192 and 0.179 ns at sign-off, on one ``sg13g2_buf_16`` 461 and 641 um
from their pins. The ECO stage therefore measures each advance again on the route stage's
extraction at slow, and moves an SRAM outside 0.30 to 0.52 ns to the ungated tap within
400 um whose arrival, with an allowance of 0.1 ns a millimetre for the wire, comes nearest
to 0.40 ns; where no tap gives 0.30 to 0.54 ns, the SRAM gets an ``sg13g2_buf_4`` of its
own on the best tap, counted at 0.17 ns. A best tap without spare fanout serves through a
copy of its driver on the driver's own input net, placed beside it: on run 22 ``view_l0``
and ``view_l1`` read 0.270 and 0.268 ns on one ``sg13g2_buf_16`` 654 and 475 um away, and
the only tap within 400 um that fitted with a buffer, ``delaynet_82`` (0.468 ns), already
drove eight registers. An SRAM behind a buffer of its own moves that buffer's input first,
to the tap within 500 um of the buffer, with spare fanout, whose arrival plus 0.19 ns a
millimetre of wire comes nearest to 0.40 ns, taken only within 0.30 to 0.54 ns: on run 24
calib3 and calib4 read 0.217 and 0.062 ns on ``clksram_0`` and ``clksram_1``, fed from 490
and 580 um by one ``sg13g2_buf_16`` whose wire left 0.21 ns of slew at the buffers, and no
tap for the SRAM pin or a new buffer within 400 um fitted. This move adds no cell, and the
tree's 1,400 cells are its budget. The tree builder's root and delay buffers are ``sg13g2_buf_8``: a
delay buffer is there for its delay, and with ``sg13g2_buf_16`` run 20's 84 delay buffers
took 2.4 of its 11.25 mW of clock power.

Placement repair can buffer a net while its cells stand apart, and legalization can bring
them together again. Before the tree's timing repair, a placement or repair buffer that
drives one load within 20 um of its own driver is removed, and the repair buffers the net
afresh where timing needs it. On run 10 three such buffers (0.12 to 0.19 ns each) lay on the
worst path.

Hold is repaired at the tree and global-route stages on estimated parasitics, with a margin,
and at the ECO stage on the route stage's extraction to 0.05 ns at fast. Some cells of the
earlier repairs prove unneeded once extracted: on run 22, 181 of 1,186 kept at least 0.10 ns
of hold slack at fast with their own delay taken off. Ahead of its hold repair the ECO stage
therefore removes each hold cell whose path keeps at least 0.10 ns of hold slack at fast and
at slow without the cell, and 0.5 ns of setup slack, where no other cell so removed lies on
a path through it, and where the joined net spans at most 200 um (half-perimeter), since
the driver may be weak; its loads join its input net, which is routed again. Sign-off's
frozen check excepts these cells by their names (``hold*``).

The gated banks are the early extremes of the tree, since the balance acts on a whole bank
through its gate. Ahead of its sizing, the ECO stage takes the time that an endpoint with
less than 0.20 ns of setup slack on the extraction lacks from the clock, in two ways, the
cheaper first. Each register that launches such a path moves its clock pin, or the input
of the leaf buffer that drives it with all of that buffer's registers, up its own branch of
the tree, never to its clock gate's output or above, so that it launches earlier; it keeps
0.25 ns of setup slack at its own inputs, and at most as many paths that it launches fall
under the hold margin at fast as it mends endpoints. Failing that, the gate of the
endpoint's bank moves to a later tap of the ungated tree within 400 um, where the bank's
launched paths keep 0.25 ns. A bank that meets setup moves only where none of its
registers' inputs falls under the hold margin; a failing bank takes the smallest move that
brings its worst path to 0.05 ns, since each step of shift costs it hold paths. No move
loads a net on an SRAM's clock path, takes a register past the earliest or latest core_clk
register, or leaves a net without a load, and no cell is added or removed. Shifts are
estimated from the new driver's arrival and 0.19 ns a millimetre of wire. On run 24 every
path under 0 ns ran from ``newton.n2.product`` into ``newton.high_shifted``: the product
banks were the latest of the tree, their gates on a delay buffer with seven loads, and the
capture bank ``newton.n2_sum_bank``, whose 181 registers have 141 data and scan inputs with
under 0.15 ns of hold slack at fast, was among the earliest.

The SRAM check runs again in the second round below, on the stage's own extraction. Then,
in that round, a register-tree leaf more than 0.55 ns after the earliest core_clk register
(late arrival at slow) moves its buffer's input to a tap within 500 um that advances it by
the excess, where its registers keep 0.25 ns of setup slack at their own inputs and no more
of the paths that they launch fall under the hold margin than it moves registers. Early
registers are not moved. The leaf splits keep the tree within its 1,400 cells, less two
for the second round's SRAM step.

The repairs of the ECO stage read the route stage's extraction, which does not hold the nets
that the stage changes: on trial 24f the final extraction read hold -0.015 ns where the stage
had repaired to +0.050 ns. The stage therefore extracts the block again in a session of its
own (``flow/extract_db.tcl``), as the final stage does, and moves clocks, sizes and repairs
hold once more on that extraction, with only the new and resized cells placed and their
nets routed again. In that round a scan input whose slew exceeds 0.8 ns at slow moves, with
the loads within 20 um of it, to the output of a buffer that already repeats its net: on
run 24 scan stitching joined ``calib3_word[29]``, south of calib3, to a scan input north of
it, 437 um on one ``sg13g2_sdfrbpq_1``, and sign-off read 1.295 ns against its limit of
1 ns. A new buffer beside the driver stopped the router with DRT-0073 (no access point) on
trials 24i and 24j, so none is added.


6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of about 2:1 with its long side west to east, and the starting
utilization is 52% with the SRAMs counted as placed area. With A\ :sub:`cells` the
synthesized cell area and 9 x 150,102 um\ :sup:`2` = 1,350,922 um\ :sup:`2` of SRAM, the core
size follows as

.. math::

   A_\text{core} = \frac{A_\text{cells} + 1\,350\,922\ \mu\text{m}^2}{0.52}, \qquad
   H = \sqrt{A_\text{core} / 2}, \qquad W = 2H.

A cell area of 0.45 mm\ :sup:`2` gives A\ :sub:`core` = 3.463 mm\ :sup:`2`, so a core of
about 2,632 um by 1,316 um.

The RTL is frozen at commit f7b37ca, and the outline with it. The first synthesis of the
frozen RTL gives 697,796 um\ :sup:`2` of standard cells (about 47% more than planned, see
section 9), so the core is 2,804.64 um by 1,402.38 um (3.933 mm\ :sup:`2`). With margins of
10.08 um and 11.34 um for the rows and pins, the die is 2,824.80 um by 1,425.06 um
(4.026 mm\ :sup:`2`). The floorplan script holds these figures and stops when a netlist fills
the core by more than two points away from 52%. Later RTL changes need a reason from a
report, a review finding or a failing test.

One such change followed the RTL-against-netlist comparison of sign-off, which found
register bits that synthesis removed because they can never reach a port. The reciprocal's
table and guess banks hold 14 bits, since every table entry lies between 16,448 and 32,514
and so starts with the bits 01, and configuration registers 0 and 1 hold 15 bits, since
the weights read only bits 14:0. The bench, coverage and mutants were run again on the
changed RTL and pass. The same comparison showed that synthesis folded the ring payload
register into the read port of the coefficient table in ``calib_store``, leaving registers
with no counterpart in the RTL, so synthesis now runs without that fold (``-nordff``).

6.2 SRAM placement
------------------

The SRAMs stand unrotated in three rows of three, so that horizontal Metal5 straps cross
their vertical Metal4 supply pins. Columns W and E are flush with the west and east edges
of the core and column C is centred. In the example above the three columns take
2,353 um of the 2,632 um width, which leaves two gaps of about 139 um, and the three rows
take 574 um of the height, which leaves 742 um for the two channels. The placement is given
in the following table.

=====================  ===========  ==========  ==========  ==========
Row                    Orientation  Column W    Column C    Column E
=====================  ===========  ==========  ==========  ==========
North (core edge)      R0           view_l0     view_h0     calib4
Middle                 MX           view_l1     view_h1     calib3
South (core edge)      MX           calib0      calib1      calib2
=====================  ===========  ==========  ==========  ==========

The north row faces south and the middle row faces north, both into channel A (about
180 um). The south row faces north into channel B (about 560 um). Each SRAM has a placement
halo of 40 um, and no signal is routed over an SRAM by plan.

6.3 Channels
------------

Channel A holds the view buffer, whose lane select sits between the facing pin edges of
each view pair, together with the west port, the capture of ``calib3`` and ``calib4``, and
the ring node below the north pins. Channel B holds the resampler and the seed beside
``calib0``, and the Newton step across columns C and E beside ``calib1`` and ``calib2``, with
the east port at its end. The signals that pass between the channels, through the gaps of
the middle row, are given in the following table.

=======  =========  ================================================  ==========
Gap      Direction  Signals                                           Bits
=======  =========  ================================================  ==========
W-C      A to B     two stored views, new sample, tags, channel       about 64
C-E      A to B     ``calib3`` and ``calib4`` words                   128
W-C      A to B     coefficient writes to ``calib0`` to ``calib2``    about 35
both     A to B     configuration values                              about 100
both     B to A     status events and in-flight state                 about 8
=======  =========  ================================================  ==========

The density of each region was checked at the first placement before the outline was
frozen (run 02 in ``runs/``). Channel A reached 33%, channel B 41% and the middle-row gaps 41%
and 46%.

6.4 Pins
--------

The pin placement is given in the following table.

================================  =====  ================  ==============================================
Group                             Edge   Layer             Position
================================  =====  ================  ==============================================
west stream                       west   Metal3            within the height of channel A
east stream                       east   Metal3            within the height of channel B
ring, clocks and resets           north  Metal2 or Metal4  in the gap between ``view_l0`` and ``view_h0``
scan, ``scan_en``, ``test_mode``  south  Metal2 or Metal4  in the gap between ``calib0`` and ``calib1``
================================  =====  ================  ==============================================

Signals are routed on Metal1 to Metal5.

6.5 Spare cells
---------------

The block carries spare gates and flip-flops in its base layers, so that a functional
change after release can be made in Metal1 to Metal5 and Via1 to Via4 alone. They are made
by the placement stage after scan stitching and global placement. Each group is placed on
sites and rows, clear of the other groups, and fixed at once (status ``FIRM``, written as
``FIXED`` in DEF), so that the first detailed placement legalizes the logic around it and
every spare stands where it was planned. Every
spare, spare tie cell and spare tie net is named from ``spare_``, and each stage that could
change them passes over that name.

Each gate group holds the cells of a change of ten to fifty gates, given in the following
table. The list is ``SPARE`` in ``flow/tech.py``.

=========  ========================  =====  ===================================================
Kind       Cell                      Count  Reason
=========  ========================  =====  ===================================================
inv        ``sg13g2_inv_2``          1      inversion and polarity fixes, and a small driver
nand2      ``sg13g2_nand2_1``        1      general logic, any function with the inverter
nor2       ``sg13g2_nor2_1``         1      general logic, any function with the inverter
aoi21      ``sg13g2_a21oi_1``        1      AND-OR term of an enable or a select in one stage
oai21      ``sg13g2_o21ai_1``        1      OR-AND term of an enable or a select in one stage
xor2       ``sg13g2_xor2_1``         1      compare, parity and counter bits
xnor2      ``sg13g2_xnor2_1``        1      equality compare bits
mux2       ``sg13g2_mux2_1``         1      hold or load path of a register, data selection
buffer     ``sg13g2_buf_2``          1      repeater on a moved or lengthened net
drive      ``sg13g2_buf_8``          1      new branch of the reset or scan-enable tree
delay      ``sg13g2_dlygate4sd3_1``  1      hold repair of a changed path
antenna    ``sg13g2_antennanp``      2      antenna repair of a changed net
=========  ========================  =====  ===================================================

The delay cell and the diode are on the don't-use list, because the flow adds them only for
hold and antenna repair. A metal-only change can repair hold and antennas only with cells
that are already placed, so both carry a spare-only exception (``SPARE_ONLY`` in
``flow/tech.py``), which lets ``flow/spares.tcl`` place them and no repair use them. A
group's cells stand in three rows at most 16 um wide, so each kind lies within about 12 um
of the group's place.

The spare flip-flops are ``sg13g2_sdfrbpq_1``, the design's scan flop with asynchronous
reset, in groups of eight, with at least 12 groups. Data, scan data and scan enable are
tied low and ``RESET_B`` high, and ``Q`` is left open. A group stands in one row of eight in
the channels and in two rows of four in the gaps. The tree stage takes the spare flops off
``core_clk`` while the tree is built, gives each group an ``sg13g2_buf_4`` leaf of its own
(``clkspare_fNN``) at its centre, tapped from the register tree, and balances these leaves
with the others (section 5.8), so that a flop taken into use is already clocked and
balanced. The spare flops stay out of the scan chains. ``make check-scan`` and
``scripts/check_floorplan.tcl`` pass over them by name, print their count and fail on a
spare that a chain takes. A change that takes a spare flop into use stitches it into a
chain in metal.

Every input of a spare, the diodes' included, is tied through tie cells of its own group,
at most eight inputs to a tie cell, placed in the group. A gate group has 23 inputs on
three ``sg13g2_tielo``, and a flop group 24 inputs on three ``sg13g2_tielo`` and eight
``RESET_B`` on one ``sg13g2_tiehi``. Freeing one spare's input therefore touches no
functional net and no other group.

The groups are spread over every region that ``floorplan_regions`` names: both channels and
the gaps of the north, middle and south rows. In each region the part in which cells can
stand is the region without the SRAM halos, and the part that a spare may take also
leaves out a strip of 20 um along the core edge, where the pins and their buffers stand. A
group is kept wholly inside that part. Gate groups stand on a lattice that leaves no point
of the cells' part further than 130 um (Manhattan) from a group, which leaves about 8 um
for a group's extent at an edge beyond the 12 um of its rows, so that every placed cell
lies within 150 um of a spare of every kind. The lattice is
the smaller of a plain grid and a staggered grid whose end rows lie on the edges and whose
odd rows are shifted by half a pitch. Flop groups stand on such a lattice of the two
channels for a reach of 385 um to the nearest flop of a group, and further groups are put
at gate groups' places, the one that reaches the most cells first, until every cell of
the global placement lies within 385 um. A cell that global placement left in a halo
counts at the nearest place outside it. The limits are 150 um to a spare of each gate kind
and 400 um to a spare flop.

The count is set by the lattice and the floorplan, given in the following table for the
floorplan of release 1.3 (96 gate groups) and the flop groups of run 20.

============================  ======  =========  ============
Item                          Groups  Cells      Area um2
============================  ======  =========  ============
gate spares                   96      1,248      14,109
flop spares                   15      120        7,620
spare tie cells                       348        2,526
total                                 1,716      24,255
============================  ======  =========  ============

The spares and their ties take about 2.7% of the final standard-cell area, against a limit
of 3%, and the spares alone number 1,368, against at least 1,000.

The flow guards the spares at each stage, as given in the following table.

==============================================  ===================================================
Hazard                                          Guard
==============================================  ===================================================
``global_connect`` passes over cells kept        supplies are connected before the gates and ties
from repair                                      are made ``dont_touch`` (``flow/place.tcl``)
``share_ties`` rebuilds every tie cell           spares are made after it, and it skips ``spare_*``
detailed placement at every stage                spares are ``FIRM`` from the start
a kept flop on the clock net stops the tree      spare flops stay free until the end of the tree
builder                                          stage, then are made ``dont_touch``
``remove_idle_clock_buffers`` deletes any        it skips ``spare_*`` (the drive spare is an
unloaded ``sg13g2_buf_4/8/16``                   ``sg13g2_buf_8``)
the ECO stage's clock split                      leaves with spare flops are not split
timing, hold and design repair                   spares are ``dont_touch`` and ``FIRM``
hold cell counts by cell                         ``spare_*`` is left out of every count
==============================================  ===================================================

``make spare-report`` reads the final database and fails if a spare is missing, resized,
moved, driven by a functional net or loaded on its output, or if the coverage is short.

A metal-only change needs the base database and GDS rebuilt from the release commit, the
list of spares by kind, name and place from ``make spare-report``, and the layers that the
change may touch: Metal1 to Metal5 and Via1 to Via4. Standard-cell fillers, the spares'
places, the power grid and every base layer stay as they are.


7 Power grid
============

The layers of the grid are given in the following table.

=========  ==========  ==========================================================
Layer      Direction   Use
=========  ==========  ==========================================================
Metal1     horizontal  standard cell rails
Metal4     vertical    SRAM supply pins, inside the macros
Metal5     horizontal  straps over each SRAM, crossing its Metal4 pins, joined to
                       TopMetal1
TopMetal1  vertical    straps over the whole core
TopMetal2  horizontal  straps over the whole core, which are the VDD and VSS pins
=========  ==========  ==========================================================

The static IR drop is at most 3% of the supply on each rail, measured from the TopMetal2
pins with the activity of the sustained workload.


8 Timing budgets
================

8.1 Constraints
---------------

The clock constraints are given in the following table. Setup is checked at the slow
corner and hold at both corners, with 5% on-chip variation in both modes.

=========  =====  =========  ==================  =================
Clock      Mode   Period     Setup uncertainty   Hold uncertainty
=========  =====  =========  ==================  =================
core_clk   func   8.333 ns   0.25 ns             0.05 ns
core_clk   shift  40 ns      0.25 ns             0.05 ns
ring_clk   func   40 ns      1.0 ns              0.05 ns
ring_clk   shift  40 ns      1.0 ns              0.05 ns
=========  =====  =========  ==================  =================

Setup and hold must be met with two characterizations of the kit's corners: the ORFS
platform's copy of the standard-cell and SRAM Liberty (standard cells revision 0.1.3),
which sign-off reads, and the kit's own (revision 0.1.4), whose cells are 2 to 5% slower
and whose SRAM models differ too. The flow times with the kit's. ``make signoff`` runs
sign-off's slack check a second time with the kit's Liberty at every corner and in both
modes (``make kit-liberty``), on sign-off's own extraction of the same database.

8.2 SRAM paths
--------------

The SRAM read path binds. With 5% derate, A_CLK to A_DOUT at the slow corner is
1.05 x 6.56 = 6.89 ns. After 0.25 ns of uncertainty, 8.333 - 6.89 - 0.25 = 1.19 ns remains,
and after the setup of the capture register (about 0.35 ns at the DOUT slew) about 0.8 ns is
left for clock skew and the wire from the pin. Each DOUT bit is therefore captured by a
register at the macro's pin edge with no logic in between, and the SRAM clock pins are
clocked about 0.4 ns ahead of the capture registers, which raises the margin to about
1.2 ns.

The advance costs the input paths of the SRAM 0.4 ns of setup. A_MEN, A_WEN and A_REN need at
most 0.97 ns, so these paths keep more than 5 ns of slack. The advance eases the input hold
by the same 0.4 ns.

At slow, each SRAM clock must lead the mean clock of the registers on its pins by 0.25 to
0.55 ns. The lower bound comes from the read path. On run 08 the read paths kept 0.28 to
1.21 ns of setup slack at advances of 0.290 to 0.509 ns, so an advance of 0.25 ns leaves every
read path about 0.2 ns of slack. Timing does not bound the advance from above within the
tree's reach, since the read hold at fast kept 1.88 ns and the input setup at slow 5.3 ns.
The upper bound of 0.55 ns keeps the tree near the planned 0.4 ns, for which the hold cells
are budgeted. An earlier tolerance of 0.4 +- 0.1 ns had no timing reason and put three SRAMs
of run 08 up to 10 ps outside it. The implementation report gives the advance and these
slacks for each SRAM. The remaining hold (A_ADDR up to 1.38 ns at slow and 0.64 ns at fast,
A_DIN and A_BM up to 1.22 ns and 0.48 ns) is met with one or two delay cells per SRAM input,
placed just outside the halo. Each SRAM has 140 inputs in use (9 address, 64 data, 64 mask
and 3 enables), so about 1,300 hold cells are budgeted.

The estimate counts the SRAM inputs alone, and the release 1.2 tree (run 14) showed that
they take the smaller part. Of its 2,048 hold cells, 375 served SRAM inputs, 1,046 scan
shift paths, 378 data paths between gated banks and 228 data paths between the gates' tree
and the register tree, with a mean clock skew of 0.11 to 0.15 ns on the paths between
branches. Hold cells therefore follow the clock skew between branches and the repair
margin, and the estimate of 1,300 holds only for a tree whose branches agree to within
about 0.1 ns. The release 1.3 tree (run 18, hold repaired to 0.05 ns) holds 1,252 hold
cells: 396 at SRAM inputs, 657 on scan shift paths, 93 on data paths between the two
trees, 86 between gated banks, one between ungated registers and 19 at the core_clk
inputs (``runs/17_release.rst``). The chains are stitched by place, and neighbours in
place often hang on different branches: of the 466 hold cells whose worst path runs
between the two trees, 373 lie on scan paths.

Each multiplier has two register stages, because a 16 x 16 product takes about 6.8 ns.

8.3 Port budgets
----------------

The port budgets are given in the following table. West inputs go straight into registers
beside the west pins, and east outputs leave straight from registers beside the east pins.

====================  ==========================  ==============================================
Ports                 External budget             Left inside the block, after uncertainty
====================  ==========================  ==============================================
in_*                  input delay 3.3 ns,         4.78 ns from the pin to the port register,
                      driven by sg13g2_buf_4      including its setup
out_*                 output delay 4.2 ns, 50 fF  3.88 ns for clock insertion, clock to output
                                                  and the wire to the pin
ring_in_*             input delay 16 ns           23 ns
ring_out_*            output delay 16 ns, 20 fF   23 ns
scan_in*, scan_out*   25% of the period           the rest of the period
other outputs         20 fF load
====================  ==========================  ==============================================

Clock ports are driven by ``sg13g2_buf_8`` and all other inputs by ``sg13g2_buf_4``. The
reset ports are asynchronous, and the paths from the synchronizers are timed as usual.

8.4 Stage margins and correlation
---------------------------------

The trial netlist goes on to routing when its placed setup WNS at the slow corner, with
scan flops, clock gates, 5% derate and uncertainty, is within 5% of the period (-0.417 ns).
This gate applies to the trial netlist only. From the first full run on, each checkpoint
(synthesis, placement, clock tree, global route) carries a setup margin no smaller than
the slack lost from that checkpoint to extracted sign-off. The margins are seeded from a
full run, and in the sign-off run the WNS of each checkpoint must meet its margin.

The loss of a checkpoint is its setup WNS at the slow corner, timed with the flow's own
estimate (zero wire after synthesis, placement estimates after placement and the tree,
global-route estimates after global route), less the WNS that sign-off reports for the
same database. A margin is the loss measured on run 13 (flow of commit 7f918da, sign-off
+0.296 ns on its first final database) plus a guard of 0.1 ns for the change between runs,
rounded up to 10 ps, as in the following table. The margins are kept in
``flow/stage_margins.txt``. Release 1.1 held margins measured in the same way on run 08,
before the global-route estimate changed (SG13G2 Flow Baseline, section 4).

==========  ==========  ===========  ========
Checkpoint  WNS (ns)    Loss (ns)    Margin
==========  ==========  ===========  ========
1_synth     +1.139      +0.843       +0.95
4_place     -0.039      -0.335       -0.23
5_cts       -0.093      -0.389       -0.28
6_grt       +0.158      -0.138       -0.03
sign-off    +0.296
==========  ==========  ===========  ========

A negative margin means that the checkpoint's estimate is more pessimistic than sign-off,
so the checkpoint may end that far below zero and still close. Placement and the tree
nevertheless repair to zero, and global route to +0.15 ns on its own table, so that a change of that bias between runs does not go
unrepaired. Synthesis, whose mapping does not follow a delay target, must reach its margin
at zero wire. Every checkpoint of the sign-off run must meet its margin, and the margin must
be no smaller than that run's own loss. The margins of run 05 used a floor of zero, which
placement, tree and global route missed on run 08 by 0.04 to 0.39 ns although sign-off
passed with +0.242 ns.

The losses after synthesis are negative because the flow times the slow corner with the
kit's Liberty (revision 0.1.4), whose cells are 2 to 5% slower than those of the Liberty
that sign-off reads (the ORFS platform's copy, revision 0.1.3). With sign-off's parasitics
and the kit's Liberty, the final database of run 05 reads -0.218 ns; with sign-off's
Liberty it reads +0.012 ns, as sign-off does. Global routing adds its own pessimism on short
nets. The kit's revision is the later characterization and binds: the flow repairs with
it, and ``make kit-liberty`` times the final database with it on sign-off's own parasitics,
at every corner and in both modes.

The per-layer R and C used before extraction are fitted to the extraction of this block's routed
nets. On the final database, 95% of nets longer than 100 um must have an estimated delay
within 5% of the extracted one, and the worst 1,000 setup endpoints must agree with the
extracted slack within 150 ps.


9 Size
======

The size was first estimated from the units at about 34,000 placed cells, against a plan
of about 32,000. The first synthesis (run 01) showed that the estimate had missed two
items. Each of the 19 multipliers needs 1,200 to 1,500 cells, because the kit has no
full-adder cell, and the solver holds about 4,400 pipeline registers. The plan is
therefore taken from the counts of the frozen RTL at CPR = 3, given in the following
table (run 15, whose synthesis and placement equal run 14's).

===========================================================  ===============
Item                                                         Cells
===========================================================  ===============
Cells at synthesis                                           48,915
of which tie cells (7,008), merged at placement into         886
Buffers of placement repair, ports and SRAM read data        6,976
Placed cells                                                 49,769
Clock tree (release 1.3)                                     about 1,370
Hold cells (specification estimate, section 8.2)             about 1,300
Planned placed and routed cells                              about 52,400
===========================================================  ===============

The planned size of the block is about 50,000 placed cells. The specification's limit on
placed cells stays at 64,000. CPR = 2 needs six more multipliers (25 against 19), and CPR = 3
is kept, being the smaller.

The counts of the full-size RTL are given in the following table (runs 01 and 03 in
``runs/``). Every multiplier needs 1,200 to 1,500 cells, because the kit has no full-adder
cell, and the solver holds about 4,400 pipeline registers, so the block came out about 47%
larger than first planned.

===========================================================  ===============  ===============
Count                                                        CPR = 3          CPR = 2
===========================================================  ===============  ===============
Cells at synthesis (commit 2b6ddee)                          47,053           53,598
of which tie cells, shared in groups of 8 at placement       6,787            7,277
Cells at placement (commit f7b37ca)                          47,057
Cells after routing (commit f7b37ca)                         50,188
===========================================================  ===============  ===============
