Dubno-DIR integration notes
===========================

What chip integration needs besides the interface (*Dubno-DIR slice interface*, ``doc/interface.rst``) and the plan
(``doc/plan.rst``): the views, the modes and their constraints, the clock and supply connections, and the scan chains.
The figures name the run that made them; ``runs/`` holds each run's record.

Views
-----

``make handoff`` writes the views of every level from its final database into ``build/handoff/<level>/``, and fails
if any view is missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
   * - ``<level>.gds``
     - the assembled layout; the slice's holds its partitions and SRAMs
   * - ``<level>.lef``
     - abstract: outline, pins and obstructions. The slice's is written from its final database with its occupied
       layers bloated; each partition's shows its own M6 supply shapes and obstructs M1 to M5
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing view at SS, TT and FF, each written in a session with only its corner loaded, from the level's written
       constraints without port budgets, driving cells, clock uncertainty or derates, which the integrating level
       applies. The slice's views time the functional mode (``scan_en`` at 0)
   * - ``<level>.v``
     - the final netlist, without physical-only cells (taps, fill, decaps)
   * - ``<level>.spef``
     - the level's extracted parasitics from its final report
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the level's constraints in each mode, as the flow and sign-off read them

The constraints call ``at_mean_arrival`` from the sign-off command's SDC library (``/opt/signoff/sdc.tcl``), which sets
each port delay against its clock's mean arrival at the level's registers. A tool without that library reads the
Liberty views, whose arcs already hold the level's own clock insertion.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Ports held
     - Constraints
   * - ``func``
     - ``core_clk`` 1.25 ns, ``ring_clk`` 10 ns, asynchronous to each other
     - ``scan_mode`` 0, ``scan_en`` 0
     - mesh inputs 0 to 450 ps and outputs 0 to 500 ps after the clock's mean arrival; ring ports 0 to 5 ns; driver
       BUFx4, 4 fF load
   * - ``shift``
     - both clocks 10 ns
     - ``scan_mode`` 1
     - every port 0 to 5 ns; ``scan_en`` free, bounded to the 10 ns shift cycle

Paths between ``core_clk`` and ``ring_clk``, and from the two reset ports, carry ``set_max_delay
-ignore_clock_latency 1250`` and no hold check (``set_false_path -hold``) in both modes: they end at the ring node's
synchronizers and Gray-coded counts and at the reset synchronizers, which the sign-off command's crossing check
judges.

Clocks and resets
-----------------

``core_clk`` enters on the west edge in the middle of the strip's height, on M4. The slice's budget from
its clock pin to any flip-flop or SRAM clock pin is 595 ps at SS (plan, Clocking); the chip's tree balances its
leaves against that insertion. Each reset is asynchronous, active low, and goes through a two-stage synchronizer in
its own domain (interface, Clocks and resets).

Supplies
--------

``VDD`` and ``VSS`` are the slice's M9 straps: 1.6 um wide, 0.4 um apart, at a pitch of 21.6 um over the whole
outline. M8 runs across them at the same width and pitch, and M7 at 0.544 um on a 10.8 um pitch, down to the
partitions' M6 straps. Signals use M2 to M7, so the chip's grid may use M8 and M9 over the slice only for the supply.
The specification gives the slice 2% of static drop: 1.5% for the top and 0.5% for each partition.

Scan chains
-----------

There are 22 chains (plan, Scan chains), each from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_mode`` and
``scan_en`` at 1 and both clocks at 10 ns. Every scan flip-flop (SDFH) has only an inverting output, so a chain's
output is its input delayed by its length and inverted once for each flip-flop and inverter on it. The lengths are
set by stitching after global placement; ``make scan-sim`` traces each chain in the final databases and shifts it, and
writes each chain's length and polarity to ``build/checks/scan_sim``. Run r28's final databases (22 of 22 chains
shift, flat):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops on each
     - Output against input
   * - 4b to 4b+3 (``u_bank0`` to ``u_bank3``, b = 0 to 3)
     - ``core_clk``
     - 2,077, 2,078, 2,078, 2,078
     - inverted, true, true, true
   * - 16 to 19 (``u_overflow``)
     - ``core_clk``
     - 628, 629, 629, 629
     - true, inverted, inverted, inverted
   * - 20 (top)
     - ``core_clk``
     - 6,990
     - true
   * - 21 (top)
     - ``ring_clk``
     - 282
     - true
