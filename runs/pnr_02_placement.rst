.. ---------------------------------------------------------------------------
.. pnr_02_placement.rst  Placed timing of the full netlist
.. ---------------------------------------------------------------------------

==================================
Run pnr-2: placement against setup
==================================

1 Run
=====

The flow was run from the floorplan through detailed placement on the netlist
of run pnr-1 (SHA-256 ``971fb38b74e7``), with the outline of its fix. Every
stage passed its checks (every endpoint constrained, no SDC line without a
match, the SRAMs fixed and legal, every supply pin connected) and the floorplan
check passed. The commands were the following.

::

    make PNR_NETLIST=build/pnr-scratch/synth/eqf.v detail picture check-floorplan

The target at placement is a setup WNS no worse than -47 ps in the functional
mode at SS, with scan flops, clock gates, 5% OCV and the clock uncertainties
in. Clocks are ideal at this stage.

2 Results
=========

The stages took the times and gave the figures in the next table. WNS and TNS
are setup slack in the functional mode at SS. Hold is the worst hold slack with
ideal clocks and is not repaired here.

=============  ======  =======  ===========  =======  =======  =======  =====
Stage          Time s  Cells    Area um^2    WNS ps   TNS ps   Hold ps  SLVT
=============  ======  =======  ===========  =======  =======  =======  =====
Floorplan      2       35,795   5,862.9      0.0      0.0      -7.0     0.0%
Scan swap      2       35,795   6,611.8      0.0      0.0      9.1      0.0%
Power grid     2       35,795   6,611.8      0.0      0.0      9.1      0.0%
Placement      8       36,958   6,709.4      -7.7     -7.7     39.7     3.7%
Scan stitch    1       37,422   6,756.4      -27.7    -51.4    25.9     3.7%
Detail         10      37,473   6,770.3      0.0      0.0      27.9     4.4%
=============  ======  =======  ===========  =======  =======  =======  =====

After detailed placement the worst setup slack is +31.1 ps, so the placement
target is met with 78 ps to spare. The utilization is 0.5681 (cells, taps and
SRAMs over the core), and the cells are 85.4% RVT, 10.2% LVT and 4.4% SLVT.
Global placement ended at an overflow of 0.0999.

The worst setup endpoints are in the FMA's first stage and in the product
registers of the correlation array, as the report shows.

::

    u_solver.u_fma.s1_product_high[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  882.3  851.2   31.1 (MET)
    u_corr_array.product[3][0][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      862.7  830.5   32.3 (MET)
    u_corr_array.product[13][0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     880.9  845.4   35.4 (MET)

The SRAM read path (218 ps of access, derated by 10%) reaches its register in
318 ps, with 535 ps of slack, and the worst ``hclk`` endpoint (``hrdata[6]``)
has 606 ps.

The scan stitch made seven chains of 1,284 flops and one of 1,285, with one
lockup latch where the last chain passes into the ``hclk`` domain, and a
``scan_en`` tree of 447 buffers. The lockup latch is kept at DLLx1, which
repair may not resize. The new scan wires cost 20 ps before repair, and the
repair of the detail stage recovered it.

3 Not checked
=============

Clocks were ideal and parasitics were estimated from the placement, so the
clock tree, hold repair and routing may still move these figures. Only the
slow corner and the functional mode were timed. The shift mode and the fast
corner were not.
