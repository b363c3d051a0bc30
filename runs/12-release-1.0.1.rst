==========================================
Release 1.0.1: views the top level can use
==========================================

``make signoff NUM_CORES=8`` in a clean clone at ``1fd61b2``, whose stage
inputs are those of release 1.0 (``60eee4d``). During detailed routing the
release commit ``243f57c`` was pulled into the clone. It changes no stage
input, so the stages ran as at ``1fd61b2``, and the views, the own checks and
the sign-off at the end ran from the release commit. ``signoff run
signoff/bfc.toml --release`` then ran on the same build. The machine also
ran a clock-tree trial on four threads (run 13) and a CI trial during the
run.

.. image:: 12-release-1.0.1.png
   :width: 600

The picture now gives every logic cell the unit of the registers it reaches,
by the rule of ``make power``'s table, so the lanes' multipliers and the merge
engine's logic show where they lie.

What changed since release 1.0
==============================

* ``flow/abstract.tcl`` writes the LEF. Its obstructions cover the die less
  the keep-out on every layer the block uses, and inside the keep-out only
  the block's own M8 and M9 straps. Release 1.0's LEF covered the whole die
  on every layer, so the top could neither place the PLL in the keep-out nor
  cross it on M8 and M9.
* The Liberty models are written at the pin, with no driving cell on any
  port, and their arcs are tables by clock slew, data slew and load,
  measured from the block's derated slacks. Shift models give ``scan_en``,
  ``scan_in`` and ``scan_out`` arcs at the 10 ns test clock.
* Parent-level constraints give each mode's port budgets from the ``clk``
  pin at each corner. The signed-off constraints are kept beside them as
  ``bfc_func_block.sdc`` and ``bfc_shift_block.sdc``.
* ``make check-views`` times a generated parent, with a kit register on the
  far side of every port, once with each model and once flat with the
  block's netlist and SPEF, and holds the LEF's obstructions to the keep-out
  and the database.
* The one-beam load is measured with each beam alone. The new cases
  ``test=one_beam1`` and ``test=one_beam2`` run in ``make internal-check``
  and ``make power``.

Check-views before and after
============================

On this run's final database, which equals run 11's (see below). The
release 1.0 column was taken on run 11's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 views
     - release 1.0.1 views
   * - parent, func, SS / FF (450 port paths each)
     - FAIL, 568 paths over 5 ps: input hold up to 10.8 ps and output setup
       11.1 ps optimistic at SS, input hold 5.5 ps optimistic at FF
     - PASS, largest difference 3.68 / 2.92 ps (``in_valid`` hold fall)
   * - parent, shift, SS / FF (454 port paths each)
     - no model
     - PASS, largest difference 3.68 / 2.92 ps
   * - LEF obstructions against the keep-out
     - FAIL on all 13 layers (``M1 (0 0 187.164 124.74) covers (140.346
       87.21 187.164 124.74) of the keep-out``)
     - PASS: 2 rectangles on each VT layer and M1 to M7, 5 on M8 (3 in the
       keep-out), 11 on M9 (9 in the keep-out)
   * - LEF and GDS outline and pins
     - pass
     - pass, 154 pins in 263 shapes

.. code-block:: text

   check-views: parent func slow: 450 port paths compared, largest difference +3.68 ps (in_valid hold fall)
   check-views: parent shift fast: not modelled, output setup (largest difference +42.6 ps, out_err setup fall)
   check-views: parent PASS, every port path within 5 ps
   check-views: PASS, LEF and GDS match the block, and the LEF leaves the keep-out open but for the block's own shapes

The parent-level files hold the clock arrival of the register nearest the
mean at each corner: 428.8 / 374.8 ps (late / early) at SS, 324.4 / 281.3 ps
at TT and 263.6 / 229.7 ps at FF, against a mean of 401.6, 302.8 and 246.6 ps.
Counting from the mean alone, as first written, put the block's port slack
27 ps off the block-level files at SS. With the reference register's own
arrivals, setup agrees within 0.5 ps and hold within 7.5 ps.

Power with each beam alone
==========================

``make power`` on the routed netlist (estimates, typical-only SRAM views):

.. code-block:: text

   full load       30.569 mW
   idle             2.547 mW    8.3%   (limit 15%)
   beam 0 alone    15.008 mW   49.1%   macro _a
   beam 1 alone    14.980 mW   49.0%   macro _b
   beam 2 alone    17.881 mW   58.5%   macros _a and _b, the worst (limit 60%)
   flops behind a clock gate 98.7%, macros 7 of 7

Stages and sign-off
===================

Every stage repeated run 11 exactly: the same counts and slacks in each
stage log, the same detailed-route markers, wire and vias, the same layout
picture, and ``--record`` left runs/signoff.csv unchanged. Detailed routing
took 1 h 53 min on eight threads (run 11: 2 h 26 min) and the whole
``make signoff`` 3 h 40 min.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 11
     - run 12
   * - detailed placement
     - setup, ideal clock; placed cells
     - +119.0 ps; 50,771
     - +119.0 ps; 50,771
   * - clock tree
     - hold buffers; setup slow; hold slow / fast
     - 5,343; +14.6; +33.0 / +13.7 ps
     - 5,343; +14.6; +33.0 / +13.7 ps
   * - global route
     - overflow, wire, hold buffers; setup slow
     - 0, 423,622 um, 85; +9.0 ps
     - 0, 423,622 um, 85; +9.0 ps
   * - detailed route
     - markers after each iteration
     - 15,973 / 1,515 / 702 / 11 / 0
     - 15,973 / 1,515 / 702 / 11 / 0
   * - detailed route
     - wire, vias
     - 331,403 um, 587,885
     - 331,403 um, 587,885

.. code-block:: text

   SIGNOFF PASS bfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   port_skew 0.024858 ns (u_output.out_err, SS); clock_slew 55.928 ps (TT)
   setup_slack_func_SS 0.046458 ns; hold_slack_func SS / TT / FF 0.036477 / 0.014236 / 0.001391 ns
   ir_drop 2.500% (17.5 mV, VSS); router_violations 0; drc_violations 0 (13,483 stock markers)
   power_mw 39.357 (estimate)

``signoff run signoff/bfc.toml --release --out build/release`` on the same
build:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks ran beside the sign-off on the final database and all
passed: check-views (figures above), check-final, the scan flush, the
four-state reset check, the internal rules in twelve runs and the power
table.

.. code-block:: text

   make signoff: check-views PASS
   make signoff: check-final PASS
   make signoff: scan-flush PASS
   make signoff: xcheck PASS
   make signoff: internal-check PASS
   make signoff: power PASS

``make integration`` ran on the same build afterwards, and
doc/integration.rst takes its figures, which equal run 11's.

Not run
=======

A clean ``make signoff`` of the release commit from its own first stage was
not run. The clone started at ``1fd61b2``, and the release commit came in
before the ending, with every stage input unchanged. The views were not
compared with a parent at TT, and the parent-level files were compared with
the block-level files at SS only.
