#!/usr/bin/env python3
import sys
from pathlib import Path

CHAINS = 16
PCLK_CHAIN = 15

PORTS = [
    ('input', None, 'clk'), ('input', None, 'rst_n'), ('input', None, 'pclk'), ('input', None, 'presetn'),
    ('input', 255, 's_axis_tdata'), ('input', 31, 's_axis_tkeep'), ('input', None, 's_axis_tlast'),
    ('input', None, 's_axis_tvalid'), ('output', None, 's_axis_tready'), ('output', 255, 'm_axis_tdata'),
    ('output', 31, 'm_axis_tkeep'), ('output', None, 'm_axis_tlast'), ('output', None, 'm_axis_tvalid'),
    ('input', None, 'm_axis_tready'), ('input', None, 'apb_psel'), ('input', None, 'apb_penable'),
    ('input', None, 'apb_pwrite'), ('input', 13, 'apb_paddr'), ('input', 31, 'apb_pwdata'),
    ('output', 31, 'apb_prdata'), ('output', None, 'apb_pready'), ('output', None, 'apb_pslverr'),
    ('input', None, 'scan_en'), ('input', 15, 'scan_in'), ('output', 15, 'scan_out'),
]


def flop_name(chain, position):
    return f'\\u_chain[{chain}].stage[{position}]$_DFF_P_ '


def chain_flop(chain, position):
    return f'u_chain\\[{chain}\\].stage\\[{position}\\]$_DFF_P_'


def lengths():
    return [2 + chain % 3 for chain in range(CHAINS)]


def netlist(inverted_chain=None, misclocked_chain=None):
    lines = [f'module fhc_top ({", ".join(name for _, _, name in PORTS)});']
    for direction, msb, name in PORTS:
        lines.append(f' {direction} {f"[{msb}:0] " if msb is not None else ""}{name};')
    lines += [' wire clk_trunk;', ' wire clk_gated;', ' wire clk_leaf;', ' wire clk_leaf_bar;', ' wire pclk_leaf;',
              ' wire scan_enable;', ' wire gate_enable;', ' wire [63:0] table_data;']

    # clock trees
    lines += [
        ' BUFx4_ASAP7_75t_SL clock_trunk (.A(clk), .Y(clk_trunk));',
        ' TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));',
        ' ICGx1_ASAP7_75t_L clock_gate (.ENA(gate_enable), .SE(scan_enable), .CLK(clk_trunk), .GCLK(clk_gated));',
        ' CKINVDCx5p33_ASAP7_75t_L clock_invert_0 (.A(clk_gated), .Y(clk_leaf_bar));',
        ' CKINVDCx5p33_ASAP7_75t_L clock_invert_1 (.A(clk_leaf_bar), .Y(clk_leaf));',
        ' BUFx2_ASAP7_75t_R pclk_buffer (.A(pclk), .Y(pclk_leaf));',
        ' BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));',
    ]

    # a table macro, only so that bus pins are read
    address = ', '.join(f'table_data[{bit}]' for bit in range(7, 0, -1)) + ", 1'b0"
    lines.append(f' fakeram_256x64 \\u_table.u_macro  (.clk(clk_leaf), .ce_in(gate_enable), .we_in(gate_enable), '
                 f'.addr_in({{{address}}}), .wd_in(64\'b0), .rd_out(table_data));')

    for chain, length in enumerate(lengths()):
        clock = 'pclk_leaf' if chain == PCLK_CHAIN else 'clk_leaf'
        if chain == misclocked_chain:
            clock = 'clk_leaf'
        lines += [f' wire [{length}:0] shift_{chain};', f' wire [{length - 1}:0] data_{chain};',
                  f' BUFx2_ASAP7_75t_R scan_in_buffer_{chain} (.A(scan_in[{chain}]), .Y(shift_{chain}[0]));']
        for position in range(length):
            source = f'shift_{chain}[{position}]'
            if position == 1:
                lines.append(f' wire hold_{chain};')
                if chain == inverted_chain:
                    lines.append(f' INVx1_ASAP7_75t_R scan_hold_{chain} (.A({source}), .Y(hold_{chain}));')
                elif chain % 2:
                    lines += [f' wire hold_bar_{chain};',
                              f' INVx1_ASAP7_75t_R scan_hold_{chain}_0 (.A({source}), .Y(hold_bar_{chain}));',
                              f' INVx2_ASAP7_75t_L scan_hold_{chain}_1 (.A(hold_bar_{chain}), .Y(hold_{chain}));']
                else:
                    lines.append(f' HB1xp67_ASAP7_75t_R scan_hold_{chain} (.A({source}), .Y(hold_{chain}));')
                source = f'hold_{chain}'
            lines.append(f' NAND2xp5_ASAP7_75t_R logic_{chain}_{position} (.A(shift_{chain}[{length}]), '
                         f'.B(table_data[{position}]), .Y(data_{chain}[{position}]));')
            lines.append(f' SDFHx{1 + position % 4}_ASAP7_75t_{("R", "L", "SL")[position % 3]} '
                         f'{flop_name(chain, position)} (.CLK({clock}), .D(data_{chain}[{position}]), '
                         f'.SE(scan_enable), .SI({source}), .QN(shift_{chain}[{position + 1}]));')
        lines.append(f' BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A(shift_{chain}[{length}]), '
                     f'.Y(scan_out[{chain}]));')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def chains(order=None):
    lines = ['# chain index, scan-in port, scan-out port, clock port, length, then the flops in shift order']
    for chain, length in enumerate(lengths()):
        flops = [chain_flop(chain, position) for position in range(length)]
        if order:
            flops = order(chain, flops)
        clock = 'pclk' if chain == PCLK_CHAIN else 'clk'
        lines.append(f'chain {chain} scan_in[{chain}] scan_out[{chain}] {clock} {len(flops)}')
        lines += flops
        lines.append('end')
    return '\n'.join(lines) + '\n'


def main():
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    (output / 'good.v').write_text(netlist())
    (output / 'good.chains').write_text(chains())

    # bad cases
    (output / 'swapped.chains').write_text(chains(lambda chain, flops: flops[1:2] + flops[:1] + flops[2:]
                                                  if chain == 3 else flops))
    (output / 'missing.chains').write_text(chains(lambda chain, flops: flops[:-1] if chain == 4 else flops))
    (output / 'inverted.v').write_text(netlist(inverted_chain=6))
    (output / 'misclocked.v').write_text(netlist(misclocked_chain=PCLK_CHAIN))


if __name__ == '__main__':
    main()
