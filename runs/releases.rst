Releases
========

Each release is built from its own commit. To build one, clone the
repository afresh, check out the commit and run ``make release`` there with
an empty build folder. A metal-only stepping rebuilds its base from the base's
own commit inside its build folder (``make base``) and applies its patch to
the base's routed database.

=======  =========  ==========================================  ===========================
release  commit     what it is                                  record
=======  =========  ==========================================  ===========================
1.0      4739e15    first layout, 1,000 MHz, version byte 0x01  runs/release_1.0.rst
1.1      947cdac    a clock gate for each SRAM macro, version   runs/release_1.1.rst
                    byte still 0x01
1.2      4fe010b    metal-only stepping of 1.1, version 0x02    runs/release_1.2.rst
2.0      c4f4108    second base layers, version 0x20            runs/release_2.0.rst
3.0      ae27601    third base layers, 1,200 MHz grade          runs/release_3.0.rst
                    with the 1,000 MHz bin, version 0x30
3.1      77e1ef1    functional metal-only stepping of 3.0:      runs/release_3.1.rst
                    STATUS bit 3 PROTO_SEEN, version 0x31
4.0      9afd974    fourth base layers in a 1.6:1 outline of    runs/release_4.0.rst
                    15,984 um2 (19,126 um2 before), same
                    function as 3.1, version 0x40
4.1      cc08f5b    metal-only stepping of 4.0: 84 M4 tip to    runs/release_4.1.rst
                    tip pairs routed again, supply metal on
                    M8, M9 and V8, version 0x41
=======  =========  ==========================================  ===========================

Release 3.1 added STATUS bit 3, PROTO_SEEN, which tells the chip's firmware
with one read a frame whether a protocol error was counted since counter 4
was last cleared. It was built from spare cells that release 3.0 placed, with
wire on M2 and M3 and vias V1 and V2 alone, so no cell was added, removed or
moved. Release 4.0 keeps that function as ordinary RTL and lays the block out
anew from its own synthesis.

``make release`` does not finish on release 4.0. In a clean clone of
9afd974 it exited with status 2 at the DRC stand-in, which refused two M4
tip to tip markers at a routed wire in window 6,3, and the last step, the
grade's release bars, was run by hand in the same clone. The layout files of that run equal those of the working checkout's build. At
9afd974 the Floorplan and Clock tree chapters give the figures of layout
4.0-h, the first candidate on a die 99.9 um high: a die of 159.840 x 99.900
um (15,968 um2) against the built 159.840 x 100.000 um (15,984 um2), and a
clk insertion after routing of 196.5 ps at SS against the built 202.6 ps.
The README of that commit is release 3.1's, and the DRC stand-in's drawn and
fault window lists in ``flow/drc.mk`` are those of the 3.x grid (17,0 and
17,5 lie off the 16 by 10 grid of the 4.0 die). The run record Release 4.0
(Documents at the release commit) lists every such file with its figures.

The findings of each reading of a release as a hand-off, and what answered
them, are in the Design review chapter (rows H1 to H49). The run table
(``runs/runs.csv``) names every run that a document quotes, with the commit
it ran on and its record.
