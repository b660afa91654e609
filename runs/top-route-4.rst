Top repairs against the routed partition
========================================

Runs ``top-route-4`` to ``top-route-7`` took ``mvi_top`` from synthesis to
GDS against the views of the routed partition of ``region-route-7``, each in
a scratch checkout with the flow as it stood before the commit named, and
each was judged with ``signoff run signoff/mvi_top.toml --only ...`` on the
sign-off checks that its change could move (timing, electrical, power, IR
and, where named, equivalence). None of them ran DRC or LVS; the sign-off
run of ``make signoff`` does.

::

   make THREADS=6 mvi_top_REGION_LEF=... mvi_top_REGION_LIB=... \
       mvi_top_REGION_LIB_FAST=... mvi_top_REGION_GDS=... top_route

top-route-4
-----------

Changes against ``top-route-3``:

- The tree buffers of the clock tree stage with more than 8 loads get their
  loads split (``clkbuf_0_reg_clk`` drove 16). The log reads
  ``clkbuf_0_reg_clk drove 16 clock pins, split into 2 groups``.
- Each net from a partition output to a load more than 100 um away gets a
  buffer at the pin: 37 nets. In ``top-route-3`` the lockup latch of chains
  2 and 5 drove the 1.2 mm to the next partition's ``scan_in`` unbuffered
  (404 fF), and flat timing read a 0.72 ns setup miss there.
- The row next to the partitions is left out of the floorplan, since the
  first row sat on the border of the power grid's halo and got no via
  stacks on its VSS rail.
- Repair at global route with 30% slew and capacitance margins, a 0.3 ns
  setup margin and a 0.08 ns hold margin (test modes too).
- The RTL tied the top lockup latch inputs low, as the partition does.

Results at sign-off: setup -0.413 ns at func/slow (``src_router``, was
-0.463 ns), hold -0.117 ns in shift at the slow corner, the fanout miss
gone, 6 slew and 9 capacitance pins over, VSS drop 3.34% (40.0 mV) and VDD
1.47%. The eight lockup latches still failed ``equiv`` and ``rtl``: the RTL
change did not help, because in the top the latch feeds a partition's
``scan_in`` pin, which the checks compare. The RTL change was taken back,
and the checks now hold the latch ``D`` pins low in both netlists
(``[[inserted]]`` in ``signoff/mvi_top.toml``), with which both passed on
the layout of ``top-route-3`` and of ``top-route-4``. The VSS drop moved
from the rail at the cut rows (41.8 mV in ``top-route-3``) to the centre of
``u_region2`` (40.0 mV), the cause found in ``top-route-6``.

top-route-5
-----------

Changes: ``buffer_ports`` before global placement, since sign-off's
electrical check counted 132 ports with no buffer in ``top-route-3`` (126 of
them partition outputs wired straight to the south pins); the scan stitcher
starts each top segment on the buffered ``scan_in`` net; setup margin 0.5 ns
and hold margin 0.15 ns at global route.

Results at sign-off: setup met with +0.414 ns at func/slow, slew met, port
buffers met, equivalence and RTL met; hold -0.160 ns in shift and capture at
the slow corner (``reg_wdata[8]`` to ``u_reg_port.hold_wdata[8]_reg/D``, 26
endpoints) and -0.035 ns at func/fast (``scan_in[5]`` to a scan data pin), 4
capacitance pins over at the slow corner (worst 669.8 fF against 600 fF).

top-route-6
-----------

Change: the TopMetal2 straps start 30.2 um into the core instead of 2.0 um.
With 2.0 um the southern VSS strap, on which the three south taps sit, lay
wholly in the south margin and crossed none of the partitions' TopMetal1
straps, which begin 10.71 um above a partition's south edge: the partitions
drew their ground current from the north taps alone. The power sources in
``signoff/mvi_top.toml`` follow the new straps.

Results at sign-off: VSS drop 1.42% (17.0 mV at the centre of ``u_region2``,
was 3.34%), VDD 1.36% (16.3 mV, was 1.47%); both still over the 0.8% level
share. The layout moved, and this run had 6 slew pins and 12 capacitance
pins over at the slow corner, most on long nets that the antenna repair of
detailed routing loaded with diodes, and hold at -0.024 ns (func/fast) and
-0.009 ns (shift and capture, fast).

top-route-7
-----------

Diagnosis: the hold repair in shift and capture after global route runs in
sessions of its own, one mode and corner each, that read the routed
database. Estimated from the stored route guides alone, such a session read
the register port's test clock at 5.62 ns where the same session after
``global_route`` read 5.22 ns and sign-off 5.28 ns, and it saw +0.21 ns of
hold at ``u_reg_port.hold_wdata[8]_reg/D`` where sign-off found -0.160 ns.
The sessions now route the nets again before they estimate. Slew and
capacitance margins at global route rose to 50% for the diodes.

Results at sign-off (``--only slack,electrical``; this run had the 30%
margins of ``top-route-5``): hold met in shift and capture at every corner
(was -0.160 ns), -0.041 ns at func/fast on ``scan_in[5]`` to
``u_reg_file.read_data[3]_reg/SCD`` (4 endpoints) and -0.003 ns at the
typical corner; setup +0.010 ns at func/slow; slew met; 4 capacitance pins
over at the slow corner.

A session of the functional mode at the fast corner alone, added after the
test modes on this database, read +0.148 ns on that path, so the step from
the router's estimate to sign-off was 0.19 ns there. With a margin of
0.25 ns for every path the repair stopped with ``[ERROR RSZ-0060] Max buffer
count reached`` after 1,145 buffers for 1,680 endpoints. The flow now
repairs functional hold at each corner after the test modes with 0.15 ns,
and mends the paths from the input ports to 0.3 ns (7 delay cells in that
session). Those changes and the 50% margins were first run in
``make signoff`` (``signoff-2``).
