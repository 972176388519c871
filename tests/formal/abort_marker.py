#!/usr/bin/env python3
# Abort marker mutant proof

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
NAME = "abort_marker"


def expect(text, snippet, name):
    if text.count(snippet) != 1:
        sys.exit(f"{NAME}: {name} no longer matches the four-lane RTL, update this script")


def replace_once(text, old, new, name):
    expect(text, old, name)
    return text.replace(old, new)


def add_before_end(text, addition):
    end = text.rindex("endmodule")
    return text[:end] + addition + text[end:]


def drop_gates(text, count, name):
    pattern = re.compile(r"\n *viu_clock_gate \w+ \(.*?\);\n", re.S)
    if len(pattern.findall(text)) != count:
        sys.exit(f"{NAME}: the clock gates of {name} no longer match the four-lane RTL, update this script")
    return pattern.sub("\n", text)


def release_tree(build):
    tree = build / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    for name in ("eco/rtl.patch",):
        print(f"{NAME}: applying {name} to a copy of rtl/")
        with open(ROOT / name) as patch:
            subprocess.run(["patch", "-d", str(tree), "-p1", "--forward", "--no-backup-if-mismatch", "--quiet"],
                           stdin=patch, check=True)
    return tree / "rtl"


def ingress_with_mutant(rtl):
    text = (rtl / "viu_flow_ingress.v").read_text()

    # Check the mutated lines where the sign-off report places them
    lines = text.splitlines()
    if lines[407].strip() != "if (group_free) begin" or lines[412].strip() != "group_close   <= close_pending;":
        sys.exit(f"{NAME}: viu_flow_ingress.v:408 is no longer the group_close load, update this script")

    text = replace_once(text, "    parameter LANES = 3\n) (", "    parameter LANES  = 3,\n    parameter MUTANT = 0\n) (",
                        "ingress parameters")
    text = replace_once(text, "    output reg  [17:0]         need_row\n);",
                        "    output reg  [17:0]         need_row,\n    output wire [3:0]          probe_group,\n"
                        "    output wire [89*LANES+38:0] probe_fields,\n    output wire [1246:0]       probe_state\n);",
                        "ingress ports")
    text = replace_once(text, "            group_close   <= close_pending;\n", "", "close flag load")
    text = replace_once(text, "    assign oldest_row =", """    // Mutant 22 clears the close flag whenever G holds, and the self-test's
    // mutant sets it on every group
    always @(posedge clk) begin
        if (group_free) begin
            group_close <= close_pending || (MUTANT == 2);
        end else if (MUTANT == 1) begin
            group_close <= 1'b0;
        end
    end

    assign oldest_row =""", "oldest row")

    # Turn the gated skid registers into registers with a load enable
    text = replace_once(text, "            always @(posedge entry_clk) begin\n                beat <= flow_tdata;",
                        "            always @(posedge clk) if (store && tail == SLOT) begin\n                beat <= flow_tdata;",
                        "skid entry")
    text = drop_gates(text, 1, "the skid")
    return add_before_end(text, """    assign probe_group  = {close_pending, group_valid, group_close, group_mask != {LANES{1'b0}}};
    assign probe_fields = {group_flow, group_column, group_y, group_frac, group_ramp, group_row, group_reserve,
                           group_first, group_row_end, group_slot, group_mask};
    assign probe_state  = {head, beats, held, pixels, accepting, accept_beat, accept_y, accept_row, form_x, form_y,
                           form_row, row_rest, frac_sum, ramp_sum, abort_seen, close_pending, ready, waiting, need_this,
                           need_one, need_two, moved, settle, need_row, entry[0], entry[1], entry[2], entry[3]};

""")


def output_with_probe(rtl):
    text = (rtl / "viu_output.v").read_text()
    text = replace_once(text, "    input  wire               out_tready\n);",
                        "    input  wire               out_tready,\n    output wire [4:0]         probe_partial,\n"
                        "    output wire [1138:0]      probe_state\n);",
                        "output ports")
    text = replace_once(text, "            always @(posedge entry_clk) begin\n                word <=",
                        "            always @(posedge clk) if (take_first || take_second) begin\n                word <=",
                        "FIFO entry")
    text = replace_once(text, "    always @(posedge data_clk) begin\n        out_tdata <=",
                        "    always @(posedge clk) if (read) begin\n        out_tdata <=", "data register")
    text = drop_gates(text, 2, "the output stage")
    return add_before_end(text, """    assign probe_partial = {partial_user, partial_mask};
    assign probe_state   = {write_pointer, read_pointer, popped, credits, out_tvalid, out_tuser, out_tlast, out_tdata,
                            entry[0], entry[1], entry[2], entry[3], entry[4], entry[5], entry[6], entry[7], entry[8],
                            entry[9], entry[10], entry[11], entry[12], entry[13], entry[14], entry[15]};

""")


def pipeline_with_probes(rtl):
    text = (rtl / "viu_group_pipeline.v").read_text()
    text = replace_once(text, "    output wire [LANES+4:0] out_group\n);", """    output wire [LANES+4:0] out_group,
    output wire [9:1]       probe_valid,
    output wire [9*LANES+44:0] probe_groups,
    output wire [71:0]      probe_rows
);""", "group pipeline ports")
    return add_before_end(text, """    assign probe_valid  = {late_valid[9], late_valid[8], late_valid[7], late_valid[6], late_valid[5],
                           valid[4], valid[3], valid[2], valid[1]};
    assign probe_groups = {late_group[9], late_group[8], late_group[7], late_group[6], late_group[5],
                           group[4], group[3], group[2], group[1]};
    assign probe_rows   = {row[4], row[3], row[2], row[1]};

""")


def config_with_enable(rtl):
    text = (rtl / "viu_config.v").read_text()
    text = replace_once(text, "    always @(posedge config_clk) begin", "    always @(posedge clk) if (apply) begin",
                        "configuration registers")
    return drop_gates(text, 1, "the configuration")


def main():
    parser = argparse.ArgumentParser(description="Prove mutant 22 of the four-lane general draw harmless")
    parser.add_argument("build", help="folder for the derived copies and the proof")
    parser.add_argument("--mutant", choices=["22", "close-all"], default="22",
                        help="close-all sets the close flag of every group, which must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds each engine may take")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Derive the checked copies from the four-lane RTL
    rtl = release_tree(build)
    print(f"{NAME}: deriving the ingress, output and configuration copies, mutant {arguments.mutant}")
    (build / "viu_flow_ingress.v").write_text(ingress_with_mutant(rtl))
    (build / "viu_output.v").write_text(output_with_probe(rtl))
    (build / "viu_config.v").write_text(config_with_enable(rtl))
    (build / "viu_group_pipeline.v").write_text(pipeline_with_probes(rtl))
    (build / f"{NAME}.sv").write_text((HERE / f"{NAME}.sv").read_text())

    # Write the job: two proving engines and a reachability check
    sources = ["viu_config.v", "viu_flow_ingress.v", "viu_group_pipeline.v", "viu_output.v", f"{NAME}.sv"]
    job = ["[tasks]", "smt", "pdr", "reach", "",
           "[options]", "smt: mode prove", "smt: depth 16", "pdr: mode prove", "reach: mode cover", "reach: depth 24",
           f"timeout {arguments.timeout}", "",
           "[engines]", "smt: smtbmc yices", "pdr: abc pdr", "reach: smtbmc yices", "",
           "[script]"]
    job += [f"read -formal {name}" for name in sources]
    mutant = 1 if arguments.mutant == "22" else 2
    job += [f"chparam -set MUTANT {mutant} {NAME}", f"prep -top {NAME}", "techmap t:$shiftx", "setundef -anyseq"]

    # Start both copies from zeros, so that the data bits that the slice
    # holds at 0 fold away. Yosys 0.69 crashed on this design when opt_dff
    # -sat ran after a plain opt, so keep this order.
    job += ["setundef -zero -init", "flatten", "opt_dff -sat", "opt -full", "opt_dff -sat", "opt -full", ""]
    job += ["[files]"] + sources
    (build / f"{NAME}.sby").write_text("\n".join(job) + "\n")

    # Run the engines
    # The close-all mutant runs the two proofs alone. Its assertion fails at
    # once, while the cover search, which only shows that the proof of
    # mutant 22 is not vacuous, would run to its full depth.
    tasks = ["smt", "pdr", "reach"] if arguments.mutant == "22" else ["smt", "pdr"]
    if "reach" in tasks:
        print(f"{NAME}: proving with smtbmc yices and abc pdr, covering with smtbmc yices")
    else:
        print(f"{NAME}: proving with smtbmc yices and abc pdr, without the cover")
    result = subprocess.run(["sby", "-j", "3", "-f", f"{NAME}.sby", *tasks], cwd=build, capture_output=True, text=True)
    (build / "sby.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if "Assert failed" in line or "Reached cover" in line or "Unreached cover" in line:
            print(f"{NAME}:", line.split("] ", 1)[-1])
    verdicts = [line for line in result.stdout.splitlines() if "DONE" in line]
    for line in verdicts:
        print(f"{NAME}:", line.split("] ", 1)[-1], line.split("[", 1)[-1].split("]")[0])
    if result.returncode != 0 or len(verdicts) != len(tasks) or not all("PASS" in line for line in verdicts):
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
