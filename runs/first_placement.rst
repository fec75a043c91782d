First placements: adders and fan-out
====================================

Two runs took the whole design at 8 lanes through global placement on the
planned floorplan. Timing below is OpenSTA at SS on the placed database with
placement parasitics (``estimate_parasitics -placement``), the functional SDC,
5% OCV and 27 ps uncertainty, ideal clocks and no repair. The flow's own
check after placement, without parasitics, reads some 120 ps better.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - trial-place-8
     - first placement
     - -608.6
     - -101.8
   * - place-adders
     - platform adder map dropped
     - -166.1
     - -76.3

trial-place-8
-------------

The worst endpoints were the 32-bit counters in ``u_regs`` (-608 ps). The
path was a ripple chain of 31 half adders::

    u_regs.counter[7].value[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   63.4
    _131749_/CON (HAxp5_ASAP7_75t_L) ... 31 stages ...            1182.4

The platform's adder map turns every adder into HAxp5 and FAx1 chains before
ABC sees them. The parser's 16-bit offset (-303 ps), the packer's saturation
count (-159 ps), the output buffer's record count (-162 ps) and the egress
read pointer (-75 ps) failed the same way. The flow now sets
``ADDER_MAP_FILE`` empty, so Yosys maps carries as a parallel prefix and ABC
optimizes them with the rest.

place-adders
------------

With the adders mapped by ABC, the synthesized netlist has 73,465 cells.
Grouped by start and end, the failing paths were:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - WNS (ps)
     - Endpoints
   * - ``u_ingress.parser_pointer``
     - ``u_parser`` descriptor count, offset, header
     - -163
     - 95
   * - ``u_ingress.read_pointer``
     - ``u_unpacker`` window stage
     - -154
     - 372
   * - ``u_packer.one_frame_start``
     - ``u_packer`` first beat, window
     - -103
     - 467
   * - ``u_ingress.parser_pointer``
     - ``u_lookup.u_flow_ram`` address
     - -81
     - 8
   * - ``u_outbuf.pop_index``
     - output buffer SRAM write data
     - -42
     - 63
   * - ``u_unpacker.token``
     - ``lane[*]`` overflow flag
     - -14
     - 1

Each of the first five is a register bit that selects hundreds of 280-bit or
256-bit mux inputs. The placer's buffer tree alone took 300 to 540 ps::

    u_ingress.read_pointer[1]$_SDFF_PP0_/QN   fanout   2    84
    place14877/Y (BUFx5_ASAP7_75t_R)          fanout  60   485
    place14876/Y (BUFx5_ASAP7_75t_R)          fanout  68   623

The fixes were made in the RTL: the ingress views are held in registers with
replicated one-hot selects, the packer's stage-one controls are copied per
slice, and the output buffer's write FIFO read select is a rotating one-hot
register in four copies. Their effect is in the next placement record.

The floorplan check failed on this run with utilization 47.7% (46% planned),
so the core is now sized at 42.4% of the synthesized area.
