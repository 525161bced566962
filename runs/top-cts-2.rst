Top clock tree 2
================

The second clock tree on the 41% outline (variant tall), with the partitions' clk pins taken off the spine for the
tree step (flow/vtt_top/pre_cts.tcl) and joined to it again before timing repair (post_cts.tcl). The builder then
traced every clock without -clk_nets and no longer reached the dont_touch spine::

    [INFO CTS-0011]  Clock net "clk_top" for macros has 7 sinks.
    [INFO CTS-0011]  Clock net "clk_top_regs" for registers has 1053 sinks.
    [INFO CTS-0010]  Clock net "u_core.u_correlator.datapath_clk" has 1355 sinks.
    [INFO CTS-0010]  Clock net "u_core.u_correlator.march_clk" has 25 sinks.
    [INFO CTS-0010]  Clock net "u_core.u_tracker.cordic_clk" has 501 sinks.
    [INFO CTS-0010]  Clock net "pclk" has 91 sinks.
    [INFO CTS-0010]  Clock net "tck" has 74 sinks.
    [INFO CTS-0037] Total number of delay buffers: 35

Our post-tree script (flow/vtt_top/clock.tcl) measured, at the slow corner with placement parasitics::

    clock tree: partition pin 0.324 ns, partition registers about 1.761 ns, top registers 2.794 ns
    clock tree: bank u_core.u_correlator.u_bank0.u_macro clock 2.852 ns, latest read register 2.760 ns
    clock tree: bank u_core.u_correlator.u_bank1.u_macro clock 2.921 ns, latest read register 2.788 ns

The top's own tree is the longer one. Its registers spread over 4.9 mm, and the register tree has five levels below
the top tree's root, so they are clocked about 1.0 ns after the partitions' registers. Delay can't be added in front
of the partitions, whose pins hang on the pre-routed spine, so the script inserts nothing and the interface paths
are left to timing repair: 558 hold endpoints took 181 hold buffers, and the step ended at::

    worst slack max 0.04
    worst slack min 0.10

Both banks were clocked after their read registers. The script now moves a late bank's clock pin up the tree one
buffer level at a time until it is no later than its read registers' clock.

The global route that followed ran 30 congestion iterations, dropped a clock net's non-default rule
(GRT-0273) and started 30 more without reaching zero overflow, on a partition abstract whose obstruction
reaches its pin edge. We stopped it, and the next run takes the abstract with the obstruction pulled back.

Open: the top's registers are not balanced to the partitions' insertion delay (1.0 ns apart). Closing that needs
either a shorter top tree or delay cells in the spine's drops to the partitions, which changes the spine.
