Placement closure at the trial target
=====================================

After the adder fix (runs/first_placement.rst) every remaining long path at
global placement started at a register bit that selected hundreds of wide
mux inputs. Three rounds of RTL changes took the worst setup slack from
-166 ps to -0.8 ps. Each run is the flow through global placement (ORFS,
8 threads) at 8 lanes; timing is ``make timing``: OpenSTA at SS with
placement parasitics, the functional SDC, 5% OCV on cells and nets, 27 ps
setup uncertainty, ideal clocks, with no timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - WNS (ps)
     - TNS (ns)
     - Placed cells
   * - place-adders
     - (adders left to ABC)
     - -166.1
     - -76.3
     - 74,190
   * - place-ingress
     - ingress views from registers
     - -73.4
     - -1.09
     - 76,756
   * - place-fanout
     - packer controls per slice, output buffer one-hot read select, lane
       overflow check over two stages
     - -34.3
     - -1.06
     - 74,639
   * - place-final
     - parser queues from head registers, unpacker decision built for both
       hold states
     - -0.8
     - -0.0008
     - 74,108

Placed cells leave out the 5,959 tap cells and the seven macros.

place-ingress
-------------

The failing paths left were the descriptor FIFO's read pointer into the
unpacker (-73 ps, 15 endpoints) and the unpacker's start control into its
start copies (-44 ps)::

    u_parser.desc_read_pointer[0]$_SDFF_PP0_/QN   fanout   1     81
    place16667/Y (BUFx5_ASAP7_75t_R)              fanout  52    257
    place16656/Y (BUFx3_ASAP7_75t_R)              fanout  32    605
    u_unpacker.item1[119]$_DFFE_PP_/D                           913   -73 ps

place-fanout
------------

Every failing endpoint now started at ``u_parser.desc_read_pointer``
(-34.3 ps into ``u_unpacker.start_copy``, 34 endpoints).

place-final
-----------

One endpoint fails, by 0.8 ps: a copy of the unpacker's frame-start offset,
which loads from itself through the load decision::

    u_unpacker.offset[8].start[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   103
    place15717/Y (BUFx6f_ASAP7_75t_R)            fanout 9           155
    ... 12 more cells ...
    _095617_/Y (OA22x2_ASAP7_75t_R)                                 840
    library setup time -22, clock uncertainty -27                   slack -1

That is within the trial target of -45 ps. The offset loops carry no timing
exception. They must still meet setup after the clock tree and routing, which
have not been run.

Other checks on place-final:

- the flow's placed checks: no unconstrained endpoint, no constraint that
  matches nothing, seven legal macros, no supply pin off its net;
- ``signoff run signoff/fhc.toml --early`` on the placed database: lock,
  placement (taps), exceptions, constrained and sdc pass (SIGNOFF PARTIAL);
- ``make check-floorplan``: core 266.11 x 166.05 um (1.603 : 1),
  utilization 45.54%, every macro flush and facing a 14.06 um channel, pins by
  edge, layers as planned. The check was seen to fail on a bad input earlier,
  on a stand-in design placed on the same floorplan with ``u_even_lo`` turned
  to R0: "pair u_even_lo and u_even_hi is R0 R0, not one R0 and one MY". The
  placed checks were seen to fail on that stand-in too, on 9,198 supply pins of
  placement buffers left off their nets, before global_connect was added.
- hold was not judged: with ideal clocks and no repair it says little. The
  worst hold slack OpenSTA reports at SS is +20.7 ps.

The picture (``make image``) is runs/images/placed.png. Macros are gray and
the units colored by name; the lanes sit south of the tables rather than in
the network region of the plan, because the flow sets no placement regions.

What was not run: timing repair, the clock tree, global routing (so no GCell
overflow figure), hold at FF, and the SLVT share (the flow maps to RVT and
LVT only).
