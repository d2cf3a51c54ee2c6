Top rebuilt on route-8's partition views (top-grt-2)
====================================================

``make mdet-grt-slew`` at eight threads, flow of commit 7262471, after ``make LEVEL-views``
had written both partitions' views from their eco-4 final databases (route-8). The top's
synthesis, floorplan, placement, tree and global route were redone on them. Global route
repairs as in the partitions (grt-12). Figures from the flow's log and
``scripts/grt_slew.tcl``: global-route parasitics, worst over the slow and fast corners,
estimates.

Tree: five buffers at the root of the top's own tree bring the partitions' registers to
within 9.0 ps of the top's mean of 424.5 ps (mdet_engine -9.0 ps, mdet_output -2.3 ps);
the four SRAM clock pins hang on the register tree 4.8 to 36.3 um from their nearest flops.

=================================== =============================================
figure                              top-grt-2
=================================== =============================================
global route                        no overflow, 422.4 mm, 29.3% of the adjusted
                                    resources
repair at global route              21 slew nets (42 buffers) and 12 (20 buffers);
                                    setup 58 endpoints (29 cells to a faster
                                    flavour); hold 99 endpoints
setup, worst                        +17.3 ps
hold, worst                         +7.9 ps
data input pins over 320 ps         none, worst 290.4 ps
clock pins over 60 ps               16, worst 230.7 ps at output_stage/clk_core
=================================== =============================================

The clock slew is the top's: the net that drives mdet_output's clock pin (net5419, one
level below the root, chosen so that the partition's registers meet the top's mean) is
261.7 ps late at the pin and reaches it at 230.7 ps of slew. It needs a buffer near the
pin, at the same arrival, before the top is routed. The top's placement density, its
floorplan rules and its detailed route were not run on this build.
