#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gen_scan_tb import write_cells

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
BENCH_SOURCES = ["rtl/common/zdec_pkg.sv", "tb/start_edge/zdec_lane_stub.sv"]
BENCH_TOP = "tb/start_edge/zdec_start_edge_tb.sv"

# testbench signal, register of the netlist, bits
PROBES = [
    ("receiver_word[12]", "u_control.u_settings_receiver.stop", 1),
    ("receiver_word", "u_control.u_settings_receiver.minexp", 12),
    ("request_seen", "u_control.u_settings_receiver.u_req_sync.stage2", 1),
    ("receiver_ack", "u_control.u_settings_receiver.settings_ack", 1),
    ("core_reset_n", "u_core_reset_sync.u_sync.stage2", 1),
    ("sender_request", "u_control.u_settings_sender.settings_req", 1),
    ("sender_unsent", "u_control.u_settings_sender.unsent", 1),
    ("sender_ack_seen", "u_control.u_settings_sender.u_ack_sync.stage2", 1),
    ("sender_word", "u_control.u_settings_sender.settings_word", 13),
    ("write_state", "u_control.u_apb_regs.write_state", 2),
    ("apb_reset_n", "u_apb_reset_sync.u_sync.stage2", 1),
    ("start_allowed", "u_apb_start_guard.stage2", 1),
]
CLOCK_PROBE = ("receiver_clock", "u_control.u_settings_receiver.stop")


class ProbeError(Exception):
    pass


# flops by register name, as the mapper's suffix (such as $_DFFE_PP_) follows the name
def read_flops(path):
    flops = {}
    text = open(path).read()
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+\\(\S+)\s*\((.*?)\);", text, re.S | re.M):
        base = re.sub(r"\$_\w+_$", "", name)
        if base != name and ".CLK(" in pins:
            flops.setdefault(base, []).append((cell, name, pins))
    return flops


def flop(flops, register):
    found = flops.get(register, [])
    if len(found) != 1:
        raise ProbeError(f"{len(found)} flops for {register}")
    return found[0]


def output_of(flops, register):
    cell, name, pins = flop(flops, register)
    if ".QN(" in pins:
        return f"~dut.\\{name} .QN"
    if ".Q(" in pins:
        return f"dut.\\{name} .Q"
    raise ProbeError(f"{name} ({cell}) has no Q or QN")


def probe_lines(flops):
    lines = []
    for signal, register, bits in PROBES:
        if bits == 1:
            lines.append(f"assign {signal} = {output_of(flops, register)};")
            continue
        for bit in range(bits):
            lines.append(f"assign {signal}[{bit}] = {output_of(flops, f'{register}[{bit}]')};")
    signal, register = CLOCK_PROBE
    lines.append(f"assign {signal} = dut.\\{flop(flops, register)[1]} .CLK;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "start_edge_tb.f")
    if os.path.exists(file_list):
        os.remove(file_list)
    try:
        lines = probe_lines(read_flops(arguments.netlist))
    except ProbeError as error:
        print(f"START EDGE FAIL: {arguments.netlist}: {error}")
        return 1

    out = os.path.abspath(arguments.out)
    open(os.path.join(out, "start_edge_probes.svh"), "w").write("\n".join(lines) + "\n")
    write_cells(os.path.join(out, "cells.v"), set())
    sources = [f"+incdir+{out}", os.path.join(out, "cells.v")]
    sources += [os.path.abspath(os.path.join(ROOT, path)) for path in BENCH_SOURCES]
    sources += [os.path.abspath(arguments.netlist), os.path.abspath(os.path.join(ROOT, BENCH_TOP))]
    open(file_list, "w").write("\n".join(sources) + "\n")
    print(f"{len(lines)} probes on {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
