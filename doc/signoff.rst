=============================
Riohacha-PWP sign-off checks
=============================

Riohacha-PWP is signed off as three levels. The slice logic is hardened twice, because the kit allows no rotated
cell. ``pwp_slice`` is the northern layout, and ``pwp_slice_east`` is the same logic in the transposed outline of
60.48 x 153.36 um. The top ``pwp_top`` holds ``u_slice0`` to ``u_slice3`` (``pwp_slice_east``) in the eastern arm and
``u_slice4`` to ``u_slice7`` (``pwp_slice``) in the northern arm, all placed R0, as hard blocks beside its own logic.

The sign-off command checks each level alone, with the slices seen from the top through their Liberty views, and it
neither traces scan chains nor knows the yield team's rules. The project's own checks described here cover that
remainder. You run them once the three levels are routed and have been through the sign-off command, because flat
timing reads the command's netlists and parasitics. The design is signed off only when the command passes at all
three levels and every one of these checks passes too.


Project checks
==============

``make checks`` runs the seven checks below in turn and stops at the first that fails. Give ``-k`` to run the rest
as well, as ``make signoff`` does. Every check prints its progress and writes its report or simulation log under
``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Check
     - Command
     - What it holds
   * - Manufacturability rules
     - ``make check-rules``
     - The three rules of the yield team on the routed DEF of each level, with zero violations of each rule at
       each level, and at the top every slice instance unrotated on the reserved tracks' phase.
   * - Targets
     - ``make check-targets``
     - The routed utilization of each slice layout, the channels between slices at the top and the SLVT share of
       each level.
   * - Flat timing
     - ``make check-flat-timing``
     - Setup at SS and hold at FF in the functional and the shift mode across the whole hierarchy, the paths from
       the three reset synchronizers, and the skew of the core clock over the registers of all levels.
   * - Four-state simulation
     - ``make check-four-state``
     - No control output of ``pwp_top`` is unknown once the resets have acted, starting from an unknown state.
   * - Scan shift
     - ``make check-scan-shift``
     - Every scan chain of the final netlists of ``pwp_slice``, ``pwp_slice_east`` and ``pwp_top`` shifts a pattern
       from ``scan_in`` to ``scan_out`` without a wrong bit, and has the length that the chain file states.
   * - Sustained vertical primitive
     - ``make check-narrow-sustained``, ``make check-narrow-sustained-16``
     - A two-pixel-wide vertical primitive is accepted at 1980 quads per 1000 cycles or more, both in a burst before
       its first completion returns and over 30 bins with its completions returning, at the package's queue depth
       and at a depth of 16.
   * - Sustained horizontal primitive
     - ``make check-horizontal-sustained``, ``make check-horizontal-sustained-16``
     - A two-pixel-tall horizontal primitive is accepted at 1980 quads per 1000 cycles or more over 30 bins with its
       completions returning, and the vertical burst as above, at both depths.

Each check reads its inputs as they stand in the build folder and never rebuilds them. It fails when an input is
missing, a tool stops or runs past ``CHECK_TIMEOUT`` (1800 s), or a line of its input cannot be parsed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Inputs
   * - Rules, targets
     - ``final.def`` of ``pwp_slice``, ``pwp_slice_east`` and ``pwp_top`` in ``build/LEVEL``, read with the kit's
       LEFs and the abstract of each slice layout. Both slice layouts take their settings from
       ``flow/slice/settings.tcl``, the top from ``flow/top/settings.tcl``.
   * - Flat timing
     - ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of the sign-off runs in
       ``build/signoff/pwp_slice``, ``build/signoff/pwp_slice_east`` and ``build/signoff/pwp_top``, the top's
       constraints of each mode, and the kit's cell libraries and the register file's library of each corner.
   * - Four-state simulation
     - The RTL in ``rtl/``, the eight slices included, the kit's models of the cells that the RTL instantiates and
       the register file's model.
   * - Scan shift
     - ``final.v`` and ``scan_chains.txt`` of ``pwp_slice``, ``pwp_slice_east`` and ``pwp_top`` in
       ``build/LEVEL``, with the kit's cell models.
   * - Sustained rates
     - The RTL in ``rtl/``, the kit's models of the cells that the RTL instantiates and the packer testbench
       ``pwp_tb``.

``make check-four-state-netlist`` runs the four-state testbench on the synthesized netlists of ``pwp_top``,
``pwp_slice`` and ``pwp_slice_east``. It is not part of ``make checks``.


Manufacturability rules
-----------------------

The rules are checked on ``final.def`` of each of the three levels. The rules check and its report cover all three
levels in one run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - How it is checked
   * - Padding
     - A flop (``DFF*`` or ``SDF*``) or a cell with five or more signal pins has no other cell closer than one site
       (0.054 um) to its left or right edge in the same row. Fill and decap cells are not counted, because they take
       the free sites after routing and have no signal pins. Tap cells and every logic, buffer and clock cell count.
   * - Clock layers
     - The clock tree is traced from the ``clk`` port through buffers, inverters and clock gates. A net that drives
       a register, clock gate, macro or port pin is at the leaf level, and every other net of the tree is above it.
       Those nets must run on M4 and M5 in both slice layouts and on M6 and M7 at the top. A wire on another layer
       is a pin stub, and allowed, when it lies within 1.0 um of a pin of its own net. The report gives the wire
       length of the nets above the leaf level on every layer, and the part of it that is stubs.
   * - Reserved tracks
     - Every fourth M6 and M7 track in the layer's own direction, counted from the first track of the DEF's
       ``TRACKS`` grid, is reserved over the whole outline. No wire or via shape of any net, supply nets included,
       may overlap a reserved track, taken as the layer's minimum width about the track. At each slice level the grid
       must match ``top_track_offset`` and ``top_track_pitch`` of the slice settings, so that the reserved tracks
       line up with the top's. At the top every slice instance must be placed R0 with its origin on a whole period
       of the reserved tracks on M6 and M7, so that the slice level's own check holds where the slice is placed.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Target
     - Limit
     - How it is measured
   * - Slice utilization, routed
     - at most 53%
     - For ``pwp_slice`` and for ``pwp_slice_east`` apart, the area of the standard cells with signal pins, the
       taps and the six register files of the layout's ``final.def`` over its core, the bounding box of the rows.
       Fill and decap cells are not counted.
   * - Channels between slices
     - at most 12 um
     - The gap between neighbouring slices along each arm of the top's ``final.def``. The check needs exactly eight
       instances of ``pwp_slice`` and ``pwp_slice_east`` and an L outline. A slice west of the notch's corner is in
       the northern arm, and any other in the eastern arm.
   * - SLVT share
     - at most 35%
     - SLVT cells among the cells with signal pins of each level's ``final.def``, the top's own cells for the top.
   * - Core-domain skew
     - at most 100 ps
     - The spread of the core clock's arrival, midway between early and late, over every register clocked by
       ``clk`` in the slices and the top, from the flat timing sessions of the functional mode at SS and at FF.
       The register files are listed apart and not counted.


Flat timing
-----------

Flat timing reads the final netlists and the extracted parasitics that the sign-off runs of the three levels wrote.
It reads the kit's cell libraries and the register file's library of the session's corner, and links ``pwp_top``
with the netlist of ``pwp_slice`` under ``u_slice4`` to ``u_slice7`` and that of ``pwp_slice_east`` under
``u_slice0`` to ``u_slice3``. It stops when an instance is not of its arm's module. The top's SPEF is read first, then
each slice layout's SPEF once for each of its instances, all of the session's corner. Give ``FLAT_SIGNOFF_TOP``,
``FLAT_SIGNOFF_SLICE`` and ``FLAT_SIGNOFF_EAST_SLICE`` to read sign-off runs written elsewhere with ``--out``.

One session runs for each mode and corner: ``func`` and ``shift`` with the top's constraints of that mode, each at
SS for setup and at FF for hold. The register files get a further 10% derate, because their library is typical only,
so figures that rest on them are estimates. Each session writes its worst paths, the drivers without parasitics, the
clock arrival at every register and a summary to ``build/checks/flat/MODE_CORNER``, and the verdict is in
``build/checks/flat/timing.rpt``. The functional sessions also time the paths from the last stage of each of the
three reset synchronizers, because the synchronized resets must be timed as ordinary paths. The report gives their
worst setup slack at SS and hold slack at FF, and a synchronizer without a timed path fails the check.

Before the top has been through sign-off, you can time it from an earlier stage with
``make check-flat-timing FLAT_TOP_STAGE=global_route``, or from the routed database with ``FLAT_ESTIMATE=1``. The
top's netlist then comes from that stage and its parasitics are estimated from the stage's global routes, or from its
placement where it has none. Both slices then take the netlist and ``final.spef`` of their own flow, at both corners.
The report names the top's parasitics file, and such figures are estimates too.


Four-state simulation
---------------------

The testbench ``tb/pwp_xcheck_tb.sv`` runs the RTL of ``pwp_top`` from an unknown state, with no register set.
Both resets are asserted at time zero and released after their minimum lengths, ``rst_axil_n`` after 8 cycles of
``clk_axil_out`` and ``rst_n`` after 128 cycles of ``clk``. Data inputs stay unknown while their valid is low. After
the resets the testbench sends eight pairs of quads and one register write and read.

From the fourth cycle of each clock after the resets assert, which covers the synchronizer and the output register,
it checks in every cycle that none of these outputs is unknown or floating: ``rast_ready``, ``tbuf_req_valid``,
``lane_valid``, ``lane_quad_valid``, ``lane_last``, ``clk_axil_out`` (while ``clk`` is high), ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_bresp``, ``axil_arready``, ``axil_rvalid`` and ``axil_rresp``. The
summary names each output that was unknown and the cycles in which it was.

On the synthesized netlists the same testbench cannot get past the resets. The divider's toggle register has no
reset, and the gates that clear it at the start of a joint reset pass an unknown value on in four states where the
RTL's ``if`` settles it, so ``clk_axil_out`` stays unknown, and the testbench stops when it has no known rising
edge 64 cycles into the reset. In hardware the register starts at 0 or 1 and either divides correctly, so the RTL run
is the check, and the netlist run serves only to look into a failure. The eastern synthesized netlist carries its own
copy of ``pwp_slice``, which the run renames, so that the simulator does not take one definition for all eight
slices.


Scan shift
----------

The testbench ``tb/pwp_scan_tb.sv`` runs a level's final netlist with the kit's cell models, clock gates included,
with ``scan_en`` high and ``scan_mode`` (slice) or ``test_mode`` (top) high. It runs on ``pwp_slice``, on
``pwp_slice_east``, and on ``pwp_top`` linked with the netlist of ``pwp_slice`` under ``u_slice4`` to ``u_slice7``
and that of ``pwp_slice_east`` under ``u_slice0`` to ``u_slice3``. The chain lengths come from ``scan_chains.txt`` of
each level, which ``checks/scan_chains.py`` first holds against the netlist. Every scan flop of the netlist must be
listed exactly once, and each chain must run in the netlist as listed, from its ``scan_in`` port through each flop's
``QN`` to the next flop's ``SI`` and on to its ``scan_out`` port, through buffers and pairs of inverters only. At the
top a slice's chain must run from its port to the slice's pin and back, and its length is taken from the chain file
of the layout that the instance is made of. Every chain of every slice instance must be on exactly one top chain.

The testbench shifts a random pattern into every chain for twice the longest chain plus four cycles and compares
every bit that leaves ``scan_out`` with the bit that entered one chain length earlier. Each stage's inverted output
drives the next scan input, so a chain of odd length inverts the pattern. One cycle before the first pattern bit
arrives, the output must still show the unknown start state, which confirms that the chain is no shorter than stated.


Sustained rates
---------------

Both checks run the packer testbench ``pwp_tb`` on the RTL of ``pwp_top`` with ``+test=narrow`` at the core period.
The run first sends a two-pixel-wide vertical primitive while no completion has yet returned, then the same primitive
with its completions returning to the same scoreboard banks, and then a two-pixel-tall horizontal primitive with its
completions returning. The burst before the first completion must always reach 1980 quads per 1000 cycles.
``make check-narrow-sustained`` (``+sustained_goal=vertical``) also holds the vertical primitive's sustained rate to
1980, and ``make check-horizontal-sustained`` (``+sustained_goal=horizontal``) the horizontal one's. Each check passes
only when the run ends with ``BENCH PASS``, so the testbench's own checks of every run must hold as well. The logs
are in ``build/checks/narrow`` and ``build/checks/horizontal``.

Each primitive runs for ``SUSTAINED_BINS`` bins of 1024 quads (30 by default), with the bank model's read latency of
2 to 8 cycles and completions 8 to 24 cycles after delivery. The rate is taken from the end of the second bin to the
last transfer. A bin end that costs a slice cycles shows only once its quad queue has filled, which takes a few bins,
so a shorter run can pass where a long one fails. The checks ending in
``-16`` run the same with a copy of ``rtl/pwp_pkg.sv`` whose ``QUAD_QUEUE_DEPTH`` is 16, the bottom of its range,
written into their folders ``build/checks/narrow_16`` and ``build/checks/horizontal_16``. ``SUSTAINED_RTL_DIR`` runs
all four on another copy of the RTL.


Fault runs
==========

Each check is seen to fail on a damaged input. ``make checks-faults`` runs every case of
``tests/cases/check_faults.tsv``, and ``make check-fault-NAME`` runs one. A case damages a copy of one input under
``build/checks/faults/NAME`` (a DEF, a SPEF, a netlist, the top's functional constraints, or copies of ``rtl/`` and
``tb/`` with one or more files edited), runs its check on the copy and passes only when the check fails with the
message that the case names. Run the cases one at a time, without ``-j``, because the timing and simulation cases
each take ``THREADS`` threads.

A layout case runs its check on the damaged level alone. The slice's layout cases damage ``pwp_slice`` by default,
and the case file has no case of its own for the eastern layout. To run them on it, give
``ROUTED_SLICE_DEF=build/pwp_slice_east/final.def``, and the same edits are checked with the slice settings. A flat
timing case runs the functional session at SS alone, and ``slice_clock_late`` damages the parasitics of the northern
slices only.

The table lists every case of the seven checks and the four testbench cases of the review findings on bins and
resets. The file's other testbench cases, for the scoreboard, the completion buffer and the staging slots, are listed
in Packer testbench, section Fault cases.

.. list-table::
   :header-rows: 1
   :widths: 24 12 36 28

   * - Case
     - Check
     - Damage
     - Reported as
   * - ``padding_neighbour``
     - rules
     - An inverter moved against the east edge of a slice flop
     - a padding violation that names both cells
   * - ``clock_trunk_on_m3``
     - rules
     - The M5 wires of the slice's first clock net moved to M3
     - a clock wire on M3 away from its pins
   * - ``reserved_track_slice``
     - rules
     - An M6 wire added to the slice's clock net on a reserved track
     - a wire on a reserved M6 track
   * - ``reserved_via_slice``
     - rules
     - An M5 to M6 via added to the slice's clock net on a reserved M6 track
     - a via on a reserved M6 track
   * - ``reserved_track_top``
     - rules
     - An M7 wire added to the top's clock net on a reserved track
     - a wire on a reserved M7 track
   * - ``slice_off_phase``
     - rules
     - ``u_slice1`` moved 0.128 um east at the top
     - ``u_slice1`` off the phase of the reserved M7 tracks by 0.128 um
   * - ``rules_without_layout``
     - rules
     - The slice's DEF missing
     - the inputs cannot be read
   * - ``utilization_grown``
     - targets
     - Every ``INVx1`` and ``BUFx2`` of the slice swapped for ``BUFx24``
     - slice utilization over 53%
   * - ``slvt_everywhere``
     - targets
     - Every LVT and RVT cell of the slice swapped for its SLVT version
     - SLVT share over 35%
   * - ``channel_widened``
     - targets
     - ``u_slice5`` moved 5.4 um north
     - a channel of 14.04 um
   * - ``slice_clock_late``
     - flat timing
     - The northern slice's clock input wire given 20 kohm in its SPEF
     - core skew over 100 ps, latest in a slice
   * - ``reset_path_untimed``
     - flat timing
     - A false path from the core reset synchronizer added to a copy of the top's functional constraints
     - no timed path from ``u_reset_sync_core``
   * - ``reset_never_asserted``
     - four-state
     - The reset synchronizers' output held high, so that no register is reset
     - ``rast_ready`` unknown once the reset should have acted
   * - ``scan_input_tied``
     - scan shift
     - The scan input of the middle flop of slice chain 2 tied low
     - wrong bits on chain 2
   * - ``east_scan_input_tied``
     - scan shift
     - The scan input of flop 681 of the eastern slice's chain 1 tied low
     - wrong bits on chain 1 of ``pwp_slice_east``
   * - ``east_scan_input_tied_top``
     - scan shift
     - The eastern netlist's chain 3 tied high, run at the top
     - wrong bits on top chains 3, 7, 11 and 15
   * - ``narrow_bank_x4``
     - sustained vertical
     - The scoreboard bank taken from quad x[4] alone
     - the vertical primitive sustains less than 1980 quads per 1000 cycles
   * - ``horizontal_bank_y1``
     - sustained horizontal
     - The scoreboard bank taken from quad y[1] alone
     - the horizontal primitive sustains less than 1980 quads per 1000 cycles
   * - ``bin_after_next_accepted``
     - testbench
     - The top allows a third open bin (``test=bins``)
     - ``rast_ready`` high while bin N waits for its last completion
   * - ``shader_keeps_writes``
     - testbench
     - The testbench's shader keeps its queued writes through ``rst_n`` (``test=reset_core``)
     - a completion of work delivered before the core reset
   * - ``divider_open_in_joint_reset``
     - testbench
     - The divider's gate held open during a joint reset (``test=reset_joint``)
     - a ``clk_axil_out`` period of one core period
   * - ``reset_asserts_at_once``
     - testbench
     - The raw reset driving each synchronizer's output (``test=reset_core``)
     - outputs changed between the reset's assertion and the next edge


Sign-off run
============

``make signoff`` first builds every level from the checkout to GDS, the top's ECO stage included, and then the
hand-off views with ``make handoff``. It runs the sign-off command on ``pwp_slice`` and ``pwp_slice_east``, then on
``pwp_top``, and prints one verdict line for each of the three levels. It ends with ``make -k checks``, so that every
project check runs, and a last line that says whether every level and check passed. Every part runs to its end,
whatever failed before it, and the target fails afterwards if any part failed. From an empty build folder this is the
run that signs the design off.

``make release`` is the same run with the sign-off command's release bars at every level (``--release``). Under them
an item listed in ``signoff/pending`` fails, and only the project's own bench counts toward the mutant bars, not the
slices' port testbench. A release is one ``make release`` from a clean checkout of its commit into an empty build
folder.

Only one sign-off runs at a time, so that the machine holds one level's whole run at once. With
``SIGNOFF_SLICES_TOGETHER=1`` the two slice levels run side by side, which you should only do when the machine has
the memory free. The top always runs after both slices, since its check of levels reads their runs, and its power
analysis takes each slice's power from them. After a partial slice run (``--only``) the top's analysis gives the
slices no power, so its static drop then leaves their current out. Each run takes ``THREADS`` threads. The command's
own output for each level is in ``build/signoff/LEVEL.log`` and its reports in ``build/signoff/LEVEL/``.


Hand-off views
==============

``make handoff`` builds every view of the three levels into ``build/handoff/LEVEL/`` and lists them. It builds
whatever is out of date first, the layouts included, and fails when a view is missing. The integration notes give
each file and its use. ``manifest.txt`` in each folder gives the commit, any tracked file changed since it, and a
checksum of each view.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - How it is made
   * - GDS, netlist
     - Copies of the level's ``final.gds`` and ``final.v``.
   * - SPEF
     - The flow's own extraction of the final layout, ``final.spef``, under the name of each corner. The kit has one
       set of extraction rules, so the three files are the same.
   * - Slice LEF and Liberty
     - Copies of the views that each slice layout's flow writes for the top, one session a corner from the
       functional constraints without their driving cell.
   * - Top LEF and Liberty
     - ``flow/handoff/views.tcl`` writes the top's timing view in one session for each corner, with both slice
       layouts' views of that corner and the top's extracted parasitics, from the functional constraints without
       their driving cell. The session of the SS corner also writes the abstract with every occupied layer
       obstructed, and ``flow/handoff/block_lef.py`` then cuts the obstructions to the L outline, adds the outline as
       an overlap shape, opens a corridor of half the minimum width plus the minimum spacing on each side of every
       reserved M6 and M7 track, and keeps the supply pins on the M9 lines alone.
   * - SDC
     - ``flow/handoff/views.tcl`` reads each mode's constraints on the final layout with its parasitics and writes
       them out again, so that every port delay names the register clock pin that stands for the mean clock
       arrival, and the file needs no helper. The session prints that arrival.


Reports
=======

The reports that are deliverables are short excerpts in ``runs/reports``. ``make reports RUN=NAME`` writes them with
``flow/handoff/reports.py`` from the sign-off runs in ``build/signoff`` and the checks' reports in
``build/checks``, and each file begins with a line that names the script, the run and its commit. A report whose
input is missing or cannot be parsed is not written, and the target fails.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``timing_LEVEL.rpt``
     - The verdict line of the level's sign-off run, the worst slack of each mode, and the worst setup path at SS
       and the worst hold path at FF of each mode, from ``timing/MODE/CORNER`` of the run.
   * - ``flat_timing.rpt``
     - The report of ``make check-flat-timing``, and the worst path of each of its four sessions.
   * - ``ir.rpt``
     - The static drop of each rail of each level at SS with the solver's figures and the instance pin farthest from
       the supply, each level against its share (1.0% for a slice level, 2.0% for the top), and the worst slice's
       drop plus the top's against the 3% per rail.
   * - ``rules.rpt``
     - The report of ``make check-rules`` on the routed databases of all three levels, whole: the count of each
       rule's violations and what was checked (padded cells, clock nets above the leaf level with their wire length
       by layer, the reserved tracks and the shapes on them, and the slice instances' orientation and track phase).


Results
=======

The table gives the run of ``make checks`` that ended the release run release-1.0 of ``make signoff`` on d49d771, on
the layouts that the same run built from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Check
     - ``pwp_slice``
     - ``pwp_slice_east``
     - ``pwp_top``
     - Notes
   * - Padding violations
     - 0
     - 0
     - 0
     - 9,919, 9,919 and 14,850 padded cells
   * - Clock-layer violations
     - 0
     - 0
     - 0
     - other layers only in pin stubs, 13.4 um the most on one layer at the top
   * - Reserved-track violations
     - 0
     - 0
     - 0
     - the slices have no M6 or M7 shape
   * - Utilization, routed
     - 51.7%
     - 51.8%
     -
     - limit 53%
   * - SLVT share
     - 2.7%
     - 3.7%
     - 2.5%
     - limit 35%
   * - Widest channel
     -
     -
     - 8.64 um
     - limit 12 um, ``u_slice4`` to ``u_slice5``
   * - Scan shift
     - 4 chains, 0 wrong bits
     - 4 chains, 0 wrong bits
     - 36 chains, 0 wrong bits
     - 1,360 to 1,480 flops a chain
   * - Flat setup at SS (WNS)
     -
     -
     - ``func`` +22.3 ps, ``shift`` +7632.2 ps
     - both slice layouts linked under their instances
   * - Flat hold at FF (WNS)
     -
     -
     - ``func`` +10.0 ps, ``shift`` +10.0 ps
     -
   * - Core-domain skew
     -
     -
     - 53.3 ps at SS, 43.3 ps at FF
     - 49,398 registers, limit 100 ps
   * - Reset synchronizer paths
     -
     -
     - worst setup +127.7 ps, worst hold +57.1 ps
     - all three timed
   * - Four-state simulation
     -
     -
     - pass
     - 437 core and 430 AXI output checks, none unknown
   * - Sustained rate
     -
     -
     - vertical 1996, horizontal 1999
     - quads per 1000 cycles, limit 1980

Flat timing found 128 drivers without parasitics, listed in each session's ``unannotated.rpt``.

``make checks-faults`` caught all 37 cases of ``tests/cases/check_faults.tsv`` on f885683, on layouts built from the
same flow and RTL as the release run's, in 4 minutes 20 seconds at two threads. The release run itself does not run
the fault cases.

Release 1.1 adds four cases. ``read_gate_misses_decrement``, ``write_gate_misses_decrement`` and
``staging_write_gate_narrowed`` narrow a register-file port gate's enable and are caught by the wrapper's assertion
(each run alone on 2445c04). ``slices_unpowered`` gives the top's power run slices that draw nothing and is caught by
the IR excerpt (run ir-04, ``runs/ir-excerpt.rst``). ``make checks-faults`` caught all 41 cases on the
release 1.1 layouts of run signoff-1.1 (``runs/signoff-1.1.rst``), whose DEF the release run release-1.1 rebuilt byte
for byte (``runs/release-1.1.rst``).


Reports without a bar
=====================

These targets read a built layout and report, and none of them passes or fails the design. Each stops with an error
when its inputs are missing or name nothing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Command
     - What it reports
   * - ``make hold-census``
     - Every hold buffer of each routed level, classed by the worst hold path through it (input to register, register
       to output, register to register, to or from slice pins or register files), with its delay at SS, in
       ``build/checks/hold``. Buffers that only the shift mode times are classed in a second session.
   * - ``make hold-repair-probe``
     - The top's tree stage replayed on its placed database, with the hold paths into ``PROBE_PIN`` in every scene
       before and after each repair. ``PROBE_ONE_PASS=1`` repairs hold as release 1.1 did.
   * - ``make signoff-path-probe``
     - The hold and setup paths from ``PROBE_FROM`` to ``PROBE_PIN`` on a sign-off run's own database and
       parasitics (``SIGNOFF_STA`` names the run's ``sta.tcl``).
   * - ``make flat-hold-probe``
     - One output port's flat hold slack at FF split into clock arrivals, derates, common-path credit and data path,
       with every output port's slack and every register's clock arrival.
