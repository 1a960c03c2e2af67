Rows 2: the context store in north and south rows, banks in the middle of each row
==================================================================================

The same flow and commands as rows-1 (commit be6a43b), in a build folder of its own, with ``STORE_ROWS=mixed`` on
make's command line: each row holds a bank pair between two history pairs, and ``clk_core`` enters through the
south row's bank channel. The placed picture is ``rows-2_placed.png``.

===================================  ==================  ==================
figure                               rows-1              rows-2
===================================  ==================  ==================
tree stage, setup after repair       -5.4 ps             +0.108 ps
hold buffers of the tree stage       5,387               4,288
hold stage, setup in shift at SS     +10.3 ps            -15.6 ps
global-route overflow                0                   0
routing resources used               23.0%               24.4%
M3 and M5 used                       34.0% and 8.0%      38.9% and 12.4%
global-route wire                    996,374 um          1,043,788 um
setup after repair (flow)            +0.137 ps           +0.206 ps
cells after repair                   105,114             104,557
===================================  ==================  ==================

Its first global routes stopped on the same non-default rules as rows-1, and with the rules cleared it routed with
no overflow. It needs 4.8% more wire than rows-1, most of it vertical (M3 and M5), since every lane's save and fetch
data reaches a bank pair in each row. Shift misses setup by 15.6 ps at SS after the hold stage (the path was not read),
where rows-1 has 10.3 ps to spare. Rows-1 went on to detailed routing and rows-2 stopped here.
