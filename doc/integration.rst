..
   ============================================================
   integration.rst
   Notes for integrating the engine into the die
   ============================================================

==============================
Bushbuck-TCE Integration Notes
==============================

1 Views
=======

The engine is handed over as the top ``tce_top`` with its four slices. Each
level is built from this repository by ``make`` into ``build/``. The views of
each level are listed in the following table.

=================  ==========================================================
View               Made by
=================  ==========================================================
GDS                the flow's final stage of each level
LEF                the abstract of the routed level
Liberty            one file per corner (slow, typical, fast), each written in
                   a session of its own
netlist            the final Verilog of each level
SPEF               the parasitics extracted by sign-off
SDC                ``constraints/``, one file per level and mode
=================  ==========================================================

The SRAM macros have a typical view only, so every timing and power figure
that rests on them is an estimate.

2 Placement in the die
======================

The die carries eight engines. The north and east edges of the engine have no
signal pins, because their neighbors are other engines. AXI4 pins are on the
south edge below the west column, and the task, count and APB pins are on the
west edge. Scan pins are on the west and south edges.

The 40 x 40 um keep-out on the spine is left for the die's thermal and
process monitor. It holds no cells of the engine and no routing of the engine
below M5, so the monitor's own wiring must reach it on M5 or above.

3 Power
=======

The engine carries its grid on M8 and M9 and is fed from a bump array on M9
of about 40 um pitch for each rail. The static IR limit of 3% per rail is
shared as 0.5% inside a slice and 2.5% at the top. The feed points used in
sign-off are written by the top's flow beside its results.

4 Clocks and resets
===================

``clk`` runs at 851 ps in function and 10 ns in shift, and ``pclk`` at 10 ns
in both. They are asynchronous. The resets and their minimum lengths are
given in the specification, section 7.2. At power-on both resets must be
asserted together with the NoC port idle, since that is the only time the
owed-beat count of the AXI port is cleared.

5 Port budgets
==============

The port budgets are those of the specification, section 7.4. The top's
input and output delays count from the mean clock arrival at its port
registers, so the die's clock tree must deliver ``clk`` to the engine's
clock pin with the insertion delay that the top's Liberty view states.

6 Test
======

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. The engine has 36
chains: 32 through the slices (eight per slice) and four in the top. Every
clock gate is transparent while ``scan_en`` is 1, and ``test_mode`` passes
each reset pin straight through its synchronizer.
