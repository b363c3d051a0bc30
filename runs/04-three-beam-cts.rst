====================================
Clock tree on the three-beam netlist
====================================

The flow of commit 24fd3d1 was run past placement on the three-beam netlist in
build/flow with six threads. The clock tree was built, but its timing repair
inserted 14,251 hold buffers and the detailed placement that follows failed,
so the run ended in the clock tree stage.

The tool's own lines::

    clock tree: slow setup WNS  -104.8 TNS    -130.3   hold WNS  -134.8 TNS  -73506.9 ps
    clock tree: fast setup WNS   328.2 TNS       0.0   hold WNS  -120.7 TNS  -70885.9 ps
    [INFO RSZ-0046] Found 5624 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14251 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
=========

Setup misses at few endpoints, all on clock-gate enables. The worst runs from
``rst_q`` to the enable of the merge engine's root gate::

      555.1 source latency rst_q$_DFF_P_/CLK ^
     -162.0 target latency u_merge.u_root_gate.u_icg/CLK ^
       27.0 clock uncertainty
      420.1 setup skew

The root gates sit high in the tree and see the clock about 390 ps before the
registers that launch their enables, which is the known risk of late
clock-gate enables near the root. ``rst_q`` also carries the largest fan-out of
any register (every gate and every reset register), so its path is the
longest of them.

Hold fails at 5,624 endpoints, most of them scan inputs of chains that cross
from one clock gate's branch to another's, as in the two-beam trial, and the
inputs of the SRAM macros. The buffers did not fit beside the merge engine's
registers, where legalization gave up.

Fixes to carry into the next run
================================

* Clock ``rst_q`` from an early tap of the ungated trunk, as the SRAM gates
  already are, so that it launches near the root gates' arrival. Its data
  comes from the ``rst_n`` pin beside it, which has 515 ps of budget.
* Stitch each scan chain through one clock gate's branch at a time, which cuts
  the links between branches from about 4,000 to about 130 in an offline count
  on this placement.
* Read the SRAM input hold again once both are in.

Not run: hold and setup after repair, routing and everything after it.
