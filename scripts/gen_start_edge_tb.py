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


# the same registers in the RTL, whose lanes are stubs too
def rtl_probe_lines():
    lines = []
    for signal, register, bits in PROBES:
        if bits in (1, 2) and signal != "receiver_word":
            lines.append(f"assign {signal} = dut.{register};")
            continue
        for bit in range(bits):
            lines.append(f"assign {signal}[{bit}] = dut.{register}[{bit}];")
    lines.append(f"assign {CLOCK_PROBE[0]} = dut.u_control.u_settings_receiver.clk;")
    return lines


def rtl_sources(file_list, swaps):
    by_name = {os.path.basename(path): path for path in swaps}
    sources = []
    for line in open(file_list).read().split():
        if not line.startswith("rtl/") or line.startswith("rtl/lane/"):
            continue
        name = os.path.basename(line)
        sources.append(os.path.abspath(by_name.pop(name, os.path.join(ROOT, line))))
    if by_name:
        raise ProbeError(f"no source named {', '.join(sorted(by_name))}")
    return sources


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", help="file list of the RTL, such as tb/zdec_tb.f")
    parser.add_argument("--swap", nargs="*", default=[], help="copies of RTL files, each for the file of its name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.rtl:
        os.makedirs(arguments.out, exist_ok=True)
        out = os.path.abspath(arguments.out)
        file_list = os.path.join(out, "start_edge_tb.f")
        if os.path.exists(file_list):
            os.remove(file_list)
        try:
            design = rtl_sources(arguments.rtl, arguments.swap)
        except ProbeError as error:
            print(f"START EDGE FAIL: {error}")
            return 1
        lines = rtl_probe_lines()
        open(os.path.join(out, "start_edge_probes.svh"), "w").write("\n".join(lines) + "\n")
        sources = [f"+incdir+{out}"] + design
        sources += [os.path.abspath(os.path.join(ROOT, path)) for path in ("tb/start_edge/zdec_lane_stub.sv", BENCH_TOP)]
        open(file_list, "w").write("\n".join(sources) + "\n")
        print(f"{len(lines)} probes on the RTL of {arguments.rtl}")
        return 0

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
