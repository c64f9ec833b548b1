First whole sign-off run
========================

The first whole run of the sign-off command on the routed layout, built from
synthesis to GDS with the RTL of commit 9df3b4f (the selector fix) and the
flow of commit 85325bc, leakage recovery included. It took about 7 minutes.
23 checks passed and 6 failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]
                      what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  crossings    fail unlisted/func: 1918 crossings with no [[crossing]] entry:
                      u_input.beat_row[1] (clk) to u_regs.read_data[2] (axi_clk), ...
   FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between:
                      scan_out[0], scan_out[1], ...
   FAIL  drc          fail rule/M7.W.2: 1655 of 'Max. horizontal width of M7 : 640nm'
                      fail rule/M8.S.1: 300 of 'Min. spacing between two M8'
                      fail rule/V8.S.1-2: 954 of 'Min. spacing between V8 : 57.nm'
   FAIL  ir           fail drop/VDD: 14.054 % (at most 3), 98.4 mV at u_rec_idtx.u_macro
                      fail drop/VSS: 15.184 % (at most 3), 106 mV at u_rec_idtx.u_macro
   ERROR record       runs/signoff.csv has no row for txd

Timing, clocks, routing, LVS, equivalence with the RTL, gate-level simulation,
coverage (100% of lines and branches) and mutants passed.

=========================  ==============  ==============================
figure                     value           note
=========================  ==============  ==============================
setup slack, func SS       +31.5 ps
hold slack, func FF        +10.2 ps
clock skew                 15.8 ps
clock slew at TT           33.2 ps         limit 60 ps
power at TT, workload      53.7 mW         41.0 mW of it in the SRAMs
static drop                14.1% / 15.2%   VDD / VSS, limit 3%
DRC markers                2,909           in three rules of the grid
=========================  ==============  ==============================

Causes and fixes
----------------

The unread inputs are the byte-address bits, which the register interface
ignores by specification. They are now listed under ``[[allow]]`` with that
reason.

The crossings are the synchronous paths between clk and axi_clk, which come
from one divider and are timed together at 1 ns. The configuration now
declares the two clocks related, and the check then passed.

The scan outputs are driven straight by the AND gates that hold them low
outside scan mode. A buffer is needed between each gate and its port.

The DRC markers all lie in the power grid, at the via stacks from the M2 rails
to the M9 straps: the stacks' M8 pads stand 35 nm from the narrow M8 straps
(rule 40 nm), their V8 cuts 55 nm from the straps' cuts (rule 57 nm), and
their M7 pads are wider than M7 allows in that direction.

The drop is far over the limit. The worst cells lie over the west half of the
block, at 0.615 V against 0.70 V, including cells right beside a VDD bump,
while the east half stays above 0.67 V. The grid spreads current sideways only
through M8 straps 0.08 um wide, so each bump feeds little more than the M9
straps under its pad, and M9 is thin. The SRAMs count 5.9 mW each in this
run: the 3 mW of the specification is added to the 2.9 mW that their Liberty
views give for the ungated clock, so the macros carry 41 mW of the 53.7 mW.
The next grid needs wide horizontal straps joined to M9 at every crossing.
