Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hardened macro, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port and register interface.

Clocks
------

clk (1.0 GHz) and axi_clk (500 MHz) must come from one divider, with
axi_clk rising with every other clk edge at the pins. Paths between the two
clocks inside the block are timed as synchronous, at 1 ns in each direction.
The skew between the two clock pins must stay within 10 ps at every corner.
This is a requirement on the chip's clock tree, and chip timing must check it,
because the block's Liberty model does not contain the block's internal paths
between the two clocks. Both clock trees inside the block are built to one
insertion-delay target, which the Liberty models give.

In scan shift both pins carry the 100 MHz test clock with the same edges.

Resets
------

rst_n is the reset of the encoder pipeline, and the predictor and the entropy
coder that connect to this copy must be reset by it too. It must be held for
at least 16 clk cycles with both clocks running. axi_rst_n resets the
register interface and must be held for at least 8 axi_clk cycles. Both are
taken in through synchronizers, so they may be asserted and released at any
time relative to the clocks. The effect of each is described in the Interface
chapter.

Start-up
--------

After both resets, software writes the 24 words of the three rate tables,
which have no reset, and then sets CTRL.RUN. The input accepts no block before
RUN is set.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

=====================  ========  ===========  ==========================
ports                  clock     budget       side
=====================  ========  ===========  ==========================
in_* inputs            clk       450 ps in    west
in_ready               clk       500 ps out   west
rec_*                  clk       500 ps out   west
ec_* outputs           clk       400 ps out   east
ec_ready               clk       450 ps in    east
axi_*                  axi_clk   700 ps       north
scan_*                 both      30% of 10 ns north
=====================  ========  ===========  ==========================

Every input is taken to be driven by a BUFx4_ASAP7_75t_R and every output to
carry 10 fF.

Power
-----

The supplies VDD and VSS are on the M8 and M9 mesh over the whole block.
Static IR drop is computed with the chip's bumps over the block as the only
feed points, on a 50 um array with VDD and VSS in a checkerboard and the
block's origin on a corner of the array, and with each SRAM active. The limit
of 3% per rail is the block's share of the chip's budget, and the block uses
2.8% of it, so a sparser bump array over the block is not allowed. Idle power, with no blocks and no register
accesses, is at most 15% of the standard-cell power at the sustained load.
