Wewak-OFP command reference
===========================

The Wewak-OFP flow is driven by make from the top of the repository, and
every output is written under build/ (``BUILD``). The later releases are
built from copies of the sources that make writes with the patches of eco/
applied, and their targets carry a prefix for the release: ``eco1`` for
1.1, ``spares`` for 1.2, ``eco2`` for 1.3, ``g134`` for 2.0 and ``lane4``
for 3.0. Which tool runs each step is given in the Tools notes (tools/).

A target builds what it needs first, with these exceptions, which read a
layout or a hand-off set as it stands and must be given after it is built:
``capture-timing``, ``worst-paths`` and the ``-worst-paths`` targets,
``check-spares-bad``, ``lane4-clock-outputs``, ``handoff-check`` and
``handoff-check-bad-input``.

The project's checks exit 1 on a fault and name it. A target for the bad
input of a check gives it a faulty input and passes only when the check
rejects that input.

.. list-table:: Variables
   :header-rows: 1
   :widths: 22 14 64

   * - variable
     - default
     - use
   * - ``THREADS``
     - 4
     - threads of synthesis, layout, simulation and equivalence
   * - ``ROUTE_THREADS``
     - 8
     - threads of the detailed route
   * - ``RELEASE``
     - 2.0
     - the release of ``handoff``, ``handoff-check`` and
       ``handoff-check-bad-input`` (3.0, 2.0, 1.3, 1.2, 1.1 or 1.0)
   * - ``EQUIV_NETLIST``
     - the synthesized netlist
     - the netlist that ``equiv`` proves against the RTL
   * - ``DENSITY_TIMEOUT``
     - 10800
     - seconds after which the density margins stop the kit's density
       deck and fail
   * - ``BREAKDOWN_TIMEOUT``
     - 21600
     - seconds after which the power breakdown stops its simulations and
       fails

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``synth``
     - synthesizes the RTL into a flat netlist
     - build/synth/wewak_chip.v
   * - ``place``
     - floorplan to detailed placement, with the scan chains stitched
     - build/layout/8_detail_place.def, its netlist and scan_chains.tsv
   * - ``gds``
     - clock tree, routing, fill, seal ring and GDS of release 1.0
     - build/layout/final.gds
   * - ``equiv``
     - equivalence of a netlist with the RTL
     - exit 0 on a proof, the checker's files in build/synth/equiv
   * - ``bench-sim``
     - the testbench's runs in the simulator, with its bound checks
     - build/bench_sim
   * - ``checks``
     - ``scan-shift``, ``reset-xcheck`` and ``idle-power`` on release 1.0
     - build/checks
   * - ``scan-shift``
     - shifts a pattern through each of the four scan chains of the
       netlist, the routed one where it exists
     - pass or fail per chain, build/checks/scan_shift
   * - ``reset-xcheck``
     - four-state simulation that no control output is unknown after
       reset, on the RTL or on ``XCHECK_NETLIST``
     - build/checks/reset_xcheck
   * - ``idle-power``
     - the idle-power ratio, judged at the slow corner against 15% and
       printed at typical beside it
     - build/checks/idle_power
   * - ``capture-timing``
     - scan capture timing across clock domains at the slow and fast
       corners
     - build/checks/capture_timing
   * - ``worst-paths``
     - the worst clk_core paths by group and the worst ring link on the
       routed die
     - printed, with the log in build/checks/worst_paths

Releases 1.1 and 1.2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``eco1-src``
     - the copy of the sources with ECO 1's patches
     - build/eco1/src
   * - ``eco1-synth``
     - synthesis of that copy
     - build/eco1/synth/wewak_chip.v
   * - ``eco1-equiv``
     - equivalence of that netlist with the copy's RTL
     - exit 0 on a proof
   * - ``eco1-gds``
     - ECO 1 on 1.0's routed database (release 1.1), to its GDS
     - build/eco1/layout/final.gds
   * - ``spares-gds``
     - the spare cells on 1.1's routed database (release 1.2), to its GDS
     - build/spares/layout/final.gds
   * - ``check-spares``
     - the spare distances and connections on 1.2's routed die, failing
       beyond 200 um from a cluster's centre or 300 um from a spare
       flip-flop of the register's own domain
     - build/spares_checks/register_distances.tsv
   * - ``check-spares-bad``
     - the spare check on clusters written into 1.1's routed DEF, once
       without a fault, which must pass, and once with each of nine
       faults
     - build/spares_checks/bad_*
   * - ``spares-picture``
     - the clusters by clock domain, and the clock leaves of three
       clusters
     - build/spares/layout/spares_die.png and spares_zoom.png
   * - ``spares-own-checks``
     - ``checks``, ``capture-timing``, the floorplan rules and the spare
       check with its bad inputs on release 1.2
     - build/spares/checks

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``eco2-src``
     - the copy of the sources with ECO 1's and ECO 2's patches
     - build/eco2/src
   * - ``eco2-synth``
     - synthesis of that copy
     - build/eco2/synth/wewak_chip.v
   * - ``eco2-equiv``
     - equivalence of that netlist with the copy's RTL
     - exit 0 on a proof
   * - ``eco2-gds``
     - ECO 2 on 1.2's routed database (release 1.3), by wires and vias,
       to its GDS
     - build/eco2/layout/final.gds
   * - ``eco2-patch-equiv``
     - proves the patched netlist equal to ECO 2's synthesis before the
       route
     - build/eco2/layout/eco2_patch.equiv
   * - ``eco2-masks``
     - the GDS layers that differ from release 1.2
     - build/eco2/layout/eco2_masks.tsv
   * - ``eco2-picture``
     - the spares and wires that ECO 2 used
     - build/eco2/layout/eco2_die.png
   * - ``eco2-bench-sim``
     - ECO 2's extra bench (ring, pll, dropped and lock_lost) on the
       patched RTL
     - build/eco2/bench_sim
   * - ``eco2-own-checks``
     - ``checks``, ``capture-timing``, the floorplan rules and the spare
       check with ECO 2's used spares and its bad input on release 1.3
     - build/eco2/checks
   * - ``port-distance``
     - the flow SRAM's two ports on one address, measured in the pll run
       on 1.3's sources
     - build/port_distance/eco2

Release 2.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``g134-src``
     - the copy of the sources of release 2.0
     - build/g134/src
   * - ``g134-synth``
     - synthesis of that copy
     - build/g134/synth/wewak_chip.v
   * - ``g134-equiv``
     - equivalence of that netlist with the copy's RTL
     - exit 0 on a proof
   * - ``g134-bench-sim``
     - the grade's bench and its extra bench on the patched RTL
     - build/g134/bench_sim
   * - ``g134-place``
     - the layout of release 2.0 up to detailed placement
     - build/g134/layout/8_detail_place.def
   * - ``g134-gds``
     - the layout of release 2.0 at 134.4 MHz, to its GDS
     - build/g134/layout/final.gds
   * - ``g134-own-checks``
     - scan shift, reset x-check, capture timing, idle power at
       134.4 MHz, floorplan rules and the spare check with live resets
       and its bad inputs
     - build/g134/checks
   * - ``g134-check-spares``
     - the spare check with every spare flip-flop on a live reset of its
       own clock domain
     - build/g134/checks/register_distances.tsv
   * - ``g134-antenna-strict``
     - the stricter copy of the kit's antenna deck on 2.0's GDS
     - build/g134/checks/antenna_strict/markers.txt

Release 3.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``lane4-src``
     - the copy of the sources of release 3.0
     - build/lane4/src
   * - ``lane4-synth``
     - synthesis of that copy at four lanes
     - build/lane4/synth/wewak_chip.v
   * - ``lane4-equiv``
     - equivalence of that netlist with the copy's RTL
     - exit 0 on a proof
   * - ``lane4-bench-sim``
     - 3.0's bench and its extra bench on the patched RTL
     - build/lane4/bench_sim
   * - ``lane4-bench-checks-bad-inputs``
     - the two capture survivors of the mutant draw, planted by hand in
       copies of the four-lane RTL, each of which the bench must fail
     - build/lane4/bench_sim/survivors
   * - ``lane4-place``
     - the four-lane layout up to detailed placement
     - build/lane4/layout/8_detail_place.def
   * - ``lane4-placed-paths``
     - the ring hops and framer paths of the placed die, with the
       placer's wire estimates
     - printed, with the log in build/lane4/layout/placed_paths.log
   * - ``lane4-gds``
     - the four-lane layout, to its GDS
     - build/lane4/layout/final.gds
   * - ``lane4-own-checks``
     - the project's checks on 3.0, with the idle-power windows of the
       four-lane solve and their bad input
     - build/lane4/checks
   * - ``lane4-signoff-run``
     - the sign-off of signoff/wewak_4lane.toml
     - build/signoff/wewak-4lane
   * - ``lane4-worst-paths``
     - ``worst-paths`` on the parasitics and constraints of that run
     - printed
   * - ``lane4-density-margins``
     - every density rule of the kit's deck on 3.0's GDS with its margin,
       failing where a minimum keeps less than one point
     - build/lane4/checks/density.txt and density/margins.tsv
   * - ``lane4-density-margins-bad``
     - the density margins of 3.0's GDS without the Metal2 fill of the
       window (800,800)-(1600,1600), which must fail on M2Fil.h
     - build/lane4/checks/density_bad.txt
   * - ``lane4-unit-placement``
     - where each unit of 3.0's core lies on the routed database, and the
       flow outputs' pad nets
     - build/lane4/checks/unit_placement.tsv
   * - ``lane4-clock-outputs``
     - the core clock's insertion and skew and the flow outputs' slack on
       the sign-off's parasitics, at the slow and fast corners
     - build/lane4/checks/clock_outputs_slow.log and _fast.log
   * - ``lane4-port-distance``
     - ``port-distance`` on 3.0's sources
     - build/port_distance/lane4

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``lp-src``
     - the copy of the sources of release 1.4, ECO 2's patches and
       eco/lp/ applied
     - build/lp/src
   * - ``lp-synth``
     - synthesis of that copy
     - build/lp/synth/wewak_chip.v
   * - ``lp-equiv``
     - equivalence of that netlist with the copy's RTL
     - exit 0 on a proof
   * - ``lp-signoff-ci``
     - the sign-off's lock, design and bench checks of 1.4, the gate
       checks bound in every run
     - build/signoff/lp_ci
   * - ``lp-bench-sim``
     - every bench run with the gate checks in the four-state simulator
     - build/lp/bench_sim
   * - ``lp-bench-bad-inputs``
     - each patch of tests/cases/lp_gate_*.patch, an enable that misses a
       load, must fail its run and name its group
     - build/lp/bench_sim/bad_inputs
   * - ``lp-place``, ``lp-cts``, ``lp-layout``, ``lp-gds``
     - the layout of 1.4 to placement, clock tree, final DEF and GDS,
       with the stage 12_reroute
     - build/lp/layout
   * - ``lp-signoff-early``, ``lp-check-floorplan``, ``lp-equiv-placed``
     - the early sign-off, the floorplan rules and the placed netlist's
       equivalence, as in CI
     - exit 0
   * - ``lp-signoff-run``
     - the whole sign-off of 1.4
     - build/signoff/wewak-lp
   * - ``lp-own-checks``
     - scan shift, the four-state reset check, capture timing, idle power
       and its bad input, the floorplan rules on the routed die, the
       spare check and its bad inputs, and the gate checks' bad inputs
     - build/lp/checks
   * - ``lp-density-margins``, ``lp-density-margins-bad``
     - the fill's density margins on 1.4's GDS, and a GDS with one
       window's Metal2 fill taken out, which must fail
     - build/lp/checks/density
   * - ``lp-antenna-strict``
     - the stricter antenna deck on 1.4's GDS
     - build/lp/checks/antenna_strict
   * - ``lp-power-breakdown``, ``power-breakdown``, ``power-breakdown-bad``
     - power by unit and group over the capturing and solve windows and
       the workload, at typical and slow; the bad input opens one SRAM
       clock pin and must stop the script
     - build/lp/checks/power_breakdown
   * - ``lp-power-goal``, ``lp-power-goal-bad``
     - the power goal on the project's terms, standing in for the
       sign-off's figure: 1.4's workload by the breakdown, the PLL once,
       the analog pads left out and the SRAM clock pins from their counted
       edges, against 90% of 1.3's of run r32, at typical and slow; 1.3's
       figures in 1.4's place must fail at both corners
     - build/lp/checks/power_goal.txt
   * - ``power-goal-reference``
     - writes runs/r32_power_workload.rst, the lines of 1.3's breakdown
       report of r32 that the power goal check reads
     - runs/r32_power_workload.rst

Sign-off and CI
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``signoff``
     - builds every database, holds the recorded final DEFs to
       runs/final_defs.sha256, and runs the project's checks and the
       whole sign-off of releases 1.3, 2.0, 3.0 and 1.4, with the density
       margins of 3.0 and 1.4, 1.4's power goal check and 1.4's
       stricter antenna deck
     - build/signoff/wewak-eco2, wewak-134, wewak-4lane and wewak-lp
   * - ``signoff-1.0``, ``signoff-1.1``, ``signoff-1.2``
     - the same for one of the earlier releases
     - build/signoff/wewak, wewak-eco1 or wewak-spares
   * - ``ci``
     - the test command, listed below
     - exit 0 when every part passes

``make ci`` runs these, all of which must pass:

- the sign-off of the RTL and the testbench (lock, design, bench, coverage,
  mutants) and the bound checks' bad inputs
- placement, the floorplan rule check and its bad inputs, the early
  sign-off of the placed DEF and the equivalence of the placed netlist
- the lock, design and bench checks of the patched copies of ECO 1 and
  ECO 2, with the equivalence of their synthesized netlists, and ECO 2's
  extra bench
- the lock, design and bench checks of releases 2.0, 3.0 and 1.4, with their
  layouts through placement, early sign-off, floorplan rules and placed
  equivalence
- the port distance at six and four lanes, with its bad inputs

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - action
     - result
   * - ``handoff``
     - the hand-off views of a release and its sign-off run's reports,
       those of 2.0 unless ``RELEASE`` names another
     - build/handoff/2.0 (build/handoff/RELEASE)
   * - ``handoff-check``
     - each hand-off view read back by another tool
     - exit 0 when every item passes
   * - ``handoff-check-bad-input``
     - the hand-off check on its bad inputs
     - exit 0 when each is rejected

The views and the checks on them are described in the Wewak-OFP
integration notes, Hand-off views.
