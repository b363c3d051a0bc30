=======================================
Size check against 50,000 planned cells
=======================================

The locked limits plan 50,000 cells (``cells = 50000``), the requirements'
figure, so the sign-off's size check allows 75,000, 1.5 times the planned
size. The synthesized netlist of main, whose RTL and synthesis inputs are
those of release 1.1, was built again and judged by the sign-off's lock and
size checks alone. No other check, and no stage after synthesis, was run.

Run
===

``make synth NUM_CORES=8`` in the checkout at ``7fdc924`` with
signoff/bfc.limits.toml as locked, then ``signoff run signoff/bfc.toml
--only lock,size --out build/signoff-size -v`` (signoff 1.6d). Synthesis took
about two minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
           pass files: 0 of 49 locked files are missing or changed
           pass pending: 0 pending rows are not on the locked list
           pass limits: 0 locked limits files of this name are not included
   PASS  size         2 of 2 items passed, 17 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 48739 cells (at most 75000), buffers and ties aside; 50000 planned
   figures: synth_cells=51658 logic_cells=48739 registers=8075
   SIGNOFF PARTIAL bfc (not signed off): 2 passed; not run: ...

Result
======

* 51,658 synthesized cells, of which 48,739 count against the bar (buffers
  and ties aside) and 8,075 are registers: 65% of the bar of 75,000, and
  2.5% under the 50,000 planned.
* The synthesized cell count is run 15's (51,658), as the inputs are the
  same.
* The lock check passes with the limits file as locked.
