r03: early sign-off on the placed DEF
=====================================

The first early run failed before any check could read the layout:

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, whose via rules for TopVia1 and
TopVia2 are named viaTop1Array and viaTop2Array, while the sign-off reads the
platform's technology LEF, where the same rules are named viagen56 and
viagen67. The power grid's generated vias therefore named rules that the
sign-off's technology does not hold.

The flow now reads the platform's technology, standard-cell and 1P SRAM
LEFs, the same files as the sign-off, and keeps the kit's I/O LEF for its
corner site. The next run passed:

==============  =======  ============
check           before   after
==============  =======  ============
lock            PASS     PASS
sdc             ERROR    PASS (22)
constrained     ERROR    PASS (19)
exceptions      ERROR    PASS (3)
==============  =======  ============

The run notes that the flow output multicycle path needs the project's
proof; the testbench asserts that flow_data, flow_valid and flow_sof change
only in the clk_core cycle after a rising flow_clk edge.
