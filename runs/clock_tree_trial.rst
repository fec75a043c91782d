Stock clock tree and global route on the placed design
======================================================

An exploratory run took place-final through the flow's own clock tree step
and into global routing, with no project hooks for either yet
(``SKIP_CTS_REPAIR_TIMING=1``, ``SKIP_INCREMENTAL_REPAIR=1``). It decided
what the clock tree and routing stages must add; nothing from it is used.

Clock tree
----------

The stock tree (4_1_cts, 2 min 11 s, 1.7 GB) reached 17,884 clock pins. At
SS with placement parasitics, propagated clocks::

    Clock clk
     770.64 source latency u_egress.flight_valid[3]$_SDFF_PP0_/CLK ^
    -381.36 target latency u_egress.skid_entry[0].u_gate.u_icg/CLK ^
    ...
     397.52 setup skew

Insertion delay ran from 151 ps to 798 ps over the clock pins, against the
specification's 350 ps and 80 ps of skew. The tree was built from RVT buffers
at the platform's clock wire resistance, with the SRAMs on the same tree and
no trunk. The slack figures of this run (WNS -634 ps) are not a judgement of
the design: the SDC was not sourced again after the tree, so the port
budgets still count from an ideal clock.

Global route
------------

Global routing stopped in its fourth extra iteration::

    [WARNING GRT-0281] Net scan_en has a large fanout of 17878 terminals.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (14, 199) usage=65535 limit=3400

``scan_en`` reaches the scan-enable pin of every swapped flop and every clock
gate with no buffer tree, because the swap happens after synthesis and the
placement stage that would buffer it was not run on it. No congestion map or
GCell overflow figure came out of this run.

What the next stages need: a buffer tree for ``scan_en`` after the scan swap;
the planned clock trunk from the south-west pin with LVT or SLVT clock cells,
clock wires estimated on M5, the SRAM clock pins taken off the macro tree and
hung on the register tree; the SDC sourced again after the tree, then repair.
