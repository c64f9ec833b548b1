Release 2.0 timed at 833 ps
===========================

The release 2.0 layout, built for 1,000 ps, was timed under the constraints
of the 1,200 MHz grade to show where 3.0 must find its speed. ``make
path-kinds`` with ``PATH_KINDS_PERIOD=833`` read 2.0's final netlist and the
flow's SPEF at SS, TT and FF (run paths-2.0-833). The functional constraints
then give clk 833 ps and axi_clk 1,666 ps, while the uncertainty (30 ps setup,
8 ps hold, 10 ps more between the clocks), the 5% derates and the port
budgets (450, 400, 500 and 700 ps) stay as they are in ps. The shift
constraints do not depend on the period, so shift times as at 1,000 ps and
passes (Release 2.0, Slack by kind of path).

These figures read the flow's SPEF. At 1,000 ps it gives register setup at
SS 5.1 ps below sign-off's own extraction, and the other items within
-8.4 to +5.1 ps (the same record), so a path within a few ps of the limit is
to be judged again on sign-off's parasitics.

Setup by kind
-------------

Only SS fails. There 1,647 of the 13,992 timed endpoints fail, with a total
negative slack of -114,938 ps. Endpoints are timing check pins, so a scan
flop's D and SI count apart. At TT and FF every kind passes, the least
margin being the output setup of ``in_ready`` (+37.9 ps at TT, +106.5 ps at
FF, from ``u_regs.table_request``). Hold does not move with the period and
stays as at 1,000 ps, +12.1 ps at worst (FF).

Functional setup by kind, slack in ps and failing endpoints at SS split by
how far they fail:

========  ========  =======  =========  ==========  =====  =====  ======  =====  ========  ========
kind      SS worst  failing  endpoints  SS TNS      0-25   25-50  50-100  >100   TT worst  FF worst
========  ========  =======  =========  ==========  =====  =====  ======  =====  ========  ========
register  -123.6    1,382    13,829     -99,865.9   219    234    444     485    +155.9    +306.9
input     -118.2    175      279        -10,378.4   23     49     88      15     +40.3     +126.3
output    -96.4     91       153        -4,699.7    16     31     44      0      +37.9     +106.5
========  ========  =======  =========  ==========  =====  =====  ======  =====  ========  ========

No path runs from an input straight to an output. An endpoint reached both
from registers and from inputs counts under both kinds, so the kinds add up
to more than the 1,647.

By unit at SS
-------------

The unit is the top-level instance of the endpoint, or of the launching
register for an output port (``top`` holds the root clock gates' enable
flops). Units and kinds with no failing endpoint are left out: the three
rate tables, the root clock gates (``u_gate_dct`` and the like),
``u_rst_sync_axi``, ``u_inbuf1``, ``u_rec_dct`` and ``u_rec_idtx`` (+24.1
ps and more), and the register paths of ``u_regs`` (+39.9 ps).

================  =========  =======  ======  ========  ===========  =====  =====  ======  =====
unit              kind       failing  of      worst     TNS          0-25   25-50  50-100  >100
================  =========  =======  ======  ========  ===========  =====  =====  ======  =====
u_dct             register   873      3,348   -123.6    -57,562.4    161    188    276     248
u_idtx            register   228      2,262   -123.4    -19,804.4    17     25     69      117
u_select          register   155      1,586   -123.4    -13,011.4    22     10     43      80
u_wht             register   67       310     -123.0    -6,021.9     4      7      20      36
u_output          register   29       2,088   -123.0    -2,280.4     1      1      23      4
u_output          output     88       109     -96.4     -4,491.8     16     30     42      0
u_input           register   20       1,995   -86.3     -769.0       10     1      9       0
u_input           input      164      171     -118.2    -10,213.1    14     47     88      15
u_regs            input      10       92      -34.5     -148.7       8      2      0       0
u_regs            output     1        3       -82.4     -82.4        0      0      1       0
u_lvl_dct         register   2        75      -69.1     -106.4       0      1      1       0
u_lvl_idtx        register   2        75      -65.8     -106.8       0      1      1       0
u_lvl_wht         register   2        75      -92.3     -159.9       0      0      2       0
u_inbuf0          register   2        74      -18.2     -26.0        2      0      0       0
u_rst_sync_core   output     2        2       -90.0     -125.5       0      1      1       0
top               register   2        14      -9.9      -17.1        2      0      0       0
top               input      1        2       -16.6     -16.6        1      0      0       0
================  =========  =======  ======  ========  ===========  =====  =====  ======  =====

The worst register paths
------------------------

The 20 worst register paths at SS, one for each pair of register buses (bit
indices and the synthesis suffix dropped, so that the bits of one datapath
count once, and the suffix left out of the names below). Depth counts the
cells after the launch flop, and the thresholds are those of these cells.
Cell delay runs from the launch clock pin and includes the load of each net;
wire is the interconnect delay between pins. Skew is the capture clock's
arrival less the launch clock's, plus the reconvergence credit. The last
column gives the failing endpoints of the bus pair against all of its
endpoints. Slack and delays are in ps.

====  =======  ==============================================  ==============================================  =====  =======  ======  ======  =======  =======
rank  slack    startpoint                                      endpoint                                        depth  LVT/RVT  cell    wire    skew     failing
====  =======  ==============================================  ==============================================  =====  =======  ======  ======  =======  =======
1     -123.6   u_dct.read_bank/QN                              u_dct.u_inv_col.column_even[0][11]/D            18     15/3     866.5   10.2    -19.2    14/16
2     -123.5   u_dct.u_fwd.even_now[0]/QN                      u_dct.u_fwd.coef_even[10]/D                     16     12/4     869.8   3.6     -16.4    8/14
3     -123.4   u_dct.u_inv_col.outer/QN                        u_dct.u_inv_col.column_even[1][7]/D             15     5/10     863.0   14.5    -16.9    4/5
4     -123.4   u_dct.q_even[4]/QN                              u_dct.u_dequant.product_low[0][17]/D            17     13/4     886.8   2.1     -8.3     7/16
5     -123.4   u_idtx.coef_magnitude[0][10]/QN                 u_idtx.quant_high[0][17]/D                      15     6/9      882.3   5.0     -0.6     3/9
6     -123.4   u_idtx.magnitude[0][7]/QN                       u_idtx.dequant_high[0][16]/D                    19     14/5     875.5   6.8     -13.6    7/23
7     -123.4   u_select.count_dct[0]/QN                        u_select.count_dct[31]/D                        20     7/13     882.3   3.1     -9.7     6/21
8     -123.4   u_dct.q_odd[4]/QN                               u_dct.u_dequant.product_low[1][17]/D            18     11/7     894.8   2.6     -0.3     6/14
9     -123.3   u_dct.u_fwd.column_major[1][1]/QN               u_dct.u_fwd.column_result[1][9]/D               16     7/9      903.9   2.3     -0.4     8/18
10    -123.3   u_select.idtx_product[15]/QN                    u_select.pending_idtx[0]/D                      18     13/5     878.7   4.7     -13.5    19/24
11    -123.3   u_dct.u_inv_row.odd_minor[3]/QN                 u_dct.u_inv_row.odd_product[15]/D               19     9/10     888.2   2.0     -8.1     15/18
12    -123.3   u_select.operand_rate[1]/QN                     u_select.partial_low[25]/D                      18     11/7     882.1   3.9     -7.7     12/24
13    -123.2   u_select.count_none[1]/QN                       u_select.count_none[30]/D                       22     12/10    896.9   2.7     -7.7     13/34
14    -123.2   u_select.pending_idtx[0]/QN                     u_select.verdict_threshold[15]/D                20     11/9     883.6   1.8     -8.7     2/2
15    -123.2   u_idtx.coef_magnitude[0][7]/QN                  u_idtx.quant_middle[0][19]/D                    21     14/7     884.0   4.5     -8.1     7/21
16    -123.1   u_dct.u_inv_col.half/QN                         u_dct.u_inv_col.column_odd[0][16]/D             19     9/10     884.5   4.5     -18.2    13/13
17    -123.1   u_dct.read_bank/QN                              u_dct.u_inv_col.column_odd[0][14]/D             23     17/6     871.8   5.4     -18.2    21/21
18    -123.0   u_select.operand_lambda[6]/QN                   u_select.partial_low[18]/D                      13     3/10     879.1   5.2     -10.4    7/15
19    -123.0   u_dct.u_fwd.coef_even[13]/QN                    u_dct.u_quant.product_low[0][12]/D              16     13/3     880.8   8.5     -9.0     4/4
20    -123.0   u_idtx.magnitude[1][3]/QN                       u_idtx.dequant_low[1][17]/D                     19     16/3     884.6   3.2     -6.5     14/26
====  =======  ==============================================  ==============================================  =====  =======  ======  ======  =======  =======

The cells along each path, launch flop first (``_R`` RVT, ``_L`` LVT):

.. code-block:: text

    1  SDFHx1_L INVx3_L OR2x4_L OR2x4_L OA222x2_R OA21x2_L OA211x2_L FAx1_L FAx1_L AND2x2_L MAJx2_L MAJx2_L MAJx2_L OAI21x1_L AO331x1_L OA21x2_L OA21x2_R AO21x1_L XOR2x1_R
    2  SDFHx1_R INVx1_L AND2x2_L FAx1_R FAx1_L FAx1_L FAx1_L FAx1_L FAx1_R FAx1_R FAx1_R FAx1_L FAx1_L AO21x1_L OAI21x1_L AO21x1_L FAx1_L
    3  SDFHx2_L BUFx6f_R INVx1_R OR2x6_L OA222x2_R AND3x2_L FAx1_R FAx1_R INVx1_R FAx1_R INVx1_L MAJx2_L AO332x2_L OA21x2_R FAx1_R XOR2x1_R
    4  SDFHx1_R INVx1_R AND2x2_L XOR2x2_R FAx1_L INVx1_L FAx1_L FAx1_L FAx1_L FAx1_L MAJx2_L FAx1_R OAI21x1_L FAx1_L OAI21x1_L FAx1_R FAx1_L XOR2x2_L
    5  SDFHx1_R BUFx2_R OR2x2_R FAx1_R OR2x2_R AO32x1_R MAJx2_R AO32x1_R AOI21x1_R FAx1_L FAx1_L FAx1_L FAx1_L INVx1_L FAx1_L FAx1_R
    6  SDFHx2_L XOR2x2_R NAND2x1_R OA222x2_R INVx1_R FAx1_L FAx1_L INVx1_L FAx1_L OAI22x1_L FAx1_L MAJx2_L MAJx2_L MAJx2_L MAJx2_L OAI22x1_R AOI22x1_L MAJx2_L MAJx2_L XNOR2x1_L
    7  SDFHx1_R OR2x2_R NOR2x1_R AND2x2_R AND2x2_R AND2x2_R AND3x1_R AND2x2_R AND2x2_R AND3x1_R AND3x1_R AND2x2_L AND3x1_L AND3x1_L INVx1_R OR2x2_L OR2x2_L OR3x1_L OR2x2_L XOR2x2_R AO32x1_R
    8  SDFHx1_R INVx1_R AND2x2_L AND3x1_R INVx1_R AO32x1_R FAx1_L FAx1_L FAx1_L INVx1_L MAJx2_L MAJx2_L FAx1_R MAJx2_L MAJx2_L OAI21x1_R MAJx2_L MAJx2_L XNOR2x2_R
    9  SDFHx1_R INVx1_L FAx1_R FAx1_R INVx1_R FAx1_R FAx1_L FAx1_R INVx1_L FAx1_L MAJx2_L FAx1_L INVx1_L FAx1_R INVx1_R OR2x2_R AO32x1_R
   10  SDFHx1_R AOI22x1_L OA331x1_L AO21x1_R AOI221x1_L AO21x1_L FAx1_L FAx1_L FAx1_L FAx1_L AND4x1_R INVx1_R OR5x1_R OR3x1_R OR4x1_L OR4x1_L OAI21x1_L AND2x4_L AO32x1_L
   11  SDFHx1_R INVx1_R XOR2x2_L OR2x2_L AO32x1_L NOR2x1_L OAI21x1_L AOI21x1_L AO32x1_R AO21x1_L XNOR2x2_L FAx1_R FAx1_R OR2x2_R INVx1_R AO21x1_R OR3x1_R OAI21x1_R AO21x1_R AO21x1_L
   12  SDFHx1_L INVx1_L AND2x2_R INVx2_L OA222x2_R OR3x1_L FAx1_R FAx1_L FAx1_L FAx1_L FAx1_L FAx1_R INVx1_L AO21x1_L AO32x2_L AOI21x1_L AO21x1_R FAx1_R XOR2x1_R
   13  SDFHx1_R INVx1_R AND2x2_R AND2x2_R AND2x2_R AND2x2_R AND2x2_R AND2x2_R AND3x1_R AND2x2_L AND3x1_L AND3x1_L AND3x1_L AND3x1_L INVx1_L NOR2x1_L AND3x1_L AND2x2_L AND2x2_L INVx1_L OR2x2_L OA211x2_R AO32x1_R
   14  SDFHx1_R INVx1_L AND2x2_L FAx1_L FAx1_L FAx1_L FAx1_L FAx1_L FAx1_L INVx1_L FAx1_L FAx1_L FAx1_R INVx1_R FAx1_R FAx1_R AO21x1_R OAI21x1_R FAx1_R XOR2x2_R AO32x1_R
   15  SDFHx1_R INVx1_R AND2x2_L INVx1_R OA22x2_R FAx1_R AND2x2_R INVx1_R OA21x2_R AO21x1_L AOI21x1_L MAJx2_L OAI21x1_L MAJx2_L MAJx2_L MAJx2_L AO22x1_L FAx1_L MAJx2_L OR3x1_L FAx1_L XOR2x2_L
   16  SDFHx2_L INVx3_L OR2x2_L BUFx6f_L OA22x2_R OA331x1_R OAI22x1_R BUFx2_R XOR2x2_R INVx1_R XOR2x2_L FAx1_R FAx1_L INVx1_L NOR2x1_L NOR2x1_L AND4x1_R AND2x2_R AOI211x1_R XNOR2x1_L
   17  SDFHx1_L INVx3_L AND2x2_L BUFx6f_L AO22x1_L AO221x1_R AO332x2_L AOI22x1_L OA21x2_L AOI21x1_L OA331x2_L XNOR2x2_L BUFx3_L NAND3x1_R XOR2x2_L MAJx2_R INVx1_R MAJx2_R NAND2x1_L AND3x1_L AND3x1_L AND2x2_R AO21x1_L XNOR2x1_L
   18  SDFHx1_R INVx1_R OA332x1_R FAx1_R FAx1_R INVx1_R FAx1_R INVx1_L AO21x1_L AO32x2_L OAI21x1_R AO21x1_R AO21x1_R XOR2x1_R
   19  SDFHx3_L BUFx3_L XOR2x2_L INVx1_L OA222x2_R OR2x2_R FAx1_R FAx1_L NOR2x1_L AOI21x1_L AND3x1_L OA211x2_L AOI21x1_L MAJx2_L MAJx2_L FAx1_L XOR2x2_L
   20  SDFHx1_L INVx1_R XOR2x2_R OR2x2_L INVx1_R AO332x1_L FAx1_L FAx1_L INVx1_L FAx1_L FAx1_L MAJx2_L MAJx2_L MAJx2_L MAJx2_L MAJx2_L OA21x2_L MAJx2_L MAJx2_L XNOR2x1_L

What limits
-----------

The register paths form a wall, not a tail. The 20 worst lie within 0.6 ps
of each other (-123.6 to -123.0 ps), which is 2.0's +43.4 ps at 1,000 ps
less the 167 ps that the period gives up. At 1,000 ps these paths sat
together at about +43 ps, above the repair's 30 ps setup margin, so the
repair had no cause to shorten any of them further. They are long arithmetic
chains, 13 to 23 cells deep, of full adders (89 of the 362 cells), majority
gates, AND/OR trees and XORs: the DCT_DCT lane's inverse row and column
passes and its quantize and dequantize products, the IDTX lane's quantize
and dequantize, the selector's rate products, verdict logic and 32-bit
counters, and the WHT rows. Cells carry at least 98% of their delay (863 to
904 ps) and wire between pins 1.8 to 14.5 ps. Of their 362 cells 218 are
already LVT and 144 RVT, and none is SLVT (2.0 uses no SLVT). The skew costs
them 0.3 to 19.2 ps, the launch clock arriving at 229.5 to 235.9 ps and the
capture clock at 193.3 to 198.1 ps under the 5% derates, with 23.0 to 37.3
ps of reconvergence credit back. Within u_dct 524 of the 873 failing
endpoints fail by more than 50 ps, in u_idtx 186 of 228.

The input paths are the stream capture. 164 of the 171 input endpoints of
u_input fail, the worst being ``in_valid`` to ``u_input.cap_data[22]``
(-118.2 ps). Their 450 ps budget is fixed while the period shrinks by 167
ps. The AXI read data (``axi_araddr[9]`` to ``u_regs.read_data[20]``, -34.5
ps) is a 700 ps budget on axi_clk's 1,666 ps followed by a read select of 14
RVT cells, 912 ps from the pin.

The output paths are the levels to the entropy coder, 88 of the 109 outputs
launched from u_output, worst ``u_output.read_ptr[0]`` to ``ec_data[7]``
(-96.4 ps, the decode traced in Release 2.0, Slack by kind of path). With
them fail ``rec_valid`` from ``u_rst_sync_core.sync_stage3`` (-90.0 ps) and
``in_ready`` from ``u_regs.table_request`` (-82.4 ps). Their 400 and 500 ps
budgets are kept in ps as well.

The SRAMs fail on few endpoints: two in each level store, and two of
``u_inbuf0`` (-18.2 ps, from ``u_input.write_pending[0]``). In the WHT and
DCT level stores the worst come from the DCT lane's step counter.
``u_dct.step[15]`` (11 loads, 150 ps clock to QN) feeds a 12-load OR4x2 and
a select into the enable of the WHT level store's clock gate
(``u_lvl_wht.u_gate.u_icg/ENA``, -92.3 ps against the gate's 80 ps setup)
and into the SRAM enables. The one to ``u_lvl_dct.u_macro/ce_in`` also
carries three hold buffers (``hold3544``, ``hold3545``, ``hold5180``, 107 ps
together) into the macro's 50 ps setup, -69.1 ps. The root clock gates'
enable flops fail by little: ``u_dct.step[8]`` to ``enable_output`` is -9.9
ps through nine RVT cells, among them an OR5x1 (124 ps) and an AND4x2 (112
ps), and ``in_valid`` to ``enable_input`` -16.6 ps through six RVT cells
behind the 450 ps budget.

What was and was not run
------------------------

Only the timing report above was run, on 2.0's netlist and the flow's SPEF,
with the constraints of the working tree at ``clk_period`` 833 (``make -j3
path-kinds PATH_KINDS_LAYOUT=<2.0 build>/final PATH_KINDS_PERIOD=833
PATH_KINDS_OUT=build/path_kinds/rel20_833``, whose ``func_ss.rpt`` holds the
tables and paths above). No repair, resizing, threshold swap or new
placement was tried, and sign-off's slack check was not run at 833 ps on
this layout. The SRAM figures rest on the macros' typical-only timing
views. Hold was read at the same three corners and passes, but a 3.0 layout
will move it.
