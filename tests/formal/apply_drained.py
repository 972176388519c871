#!/usr/bin/env python3
# Strip apply drain proof

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = "apply_drained"
INGRESS = "viu_flow_ingress.v"


def say(message):
    print(f"{NAME}: {message}", flush=True)


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"{NAME}: {name} no longer matches the patched RTL, update this script")
    return text.replace(old, new)


def apply_patch(tree, patch):
    with open(ROOT / patch) as source:
        result = subprocess.run(["patch", "-d", str(tree), "-p1", "--forward", "--no-backup-if-mismatch", "--quiet"],
                                stdin=source)
    if result.returncode != 0:
        sys.exit(f"{NAME}: {patch} does not apply to a copy of rtl/")


def patched_ingress(build, folder, patches):
    tree = build / folder
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    texts = []
    for patch in patches:
        say(f"applying {patch} to a copy of rtl/ in {folder}")
        apply_patch(tree, patch)
        texts.append((tree / "rtl" / INGRESS).read_text())
    return texts


def release_ingress(build):
    # The configurations build the release 1.2 tree or the view select's
    # doubly patched one, so one proof serves both only while the second
    # patch leaves the ingress alone.
    single, double = patched_ingress(build, "tree", ["eco/rtl.patch", "eco/view_select/rtl.patch"])
    if single != double:
        sys.exit(f"{NAME}: eco/view_select/rtl.patch now changes {INGRESS}, prove the release 1.2 copy too")
    return {3: double, 4: double}


def ingress_with_check(text, mutant):
    # The gate is a library cell, so load the entries on clk with the gate's
    # own enable, scan_en included
    text = replace_once(text, """            viu_clock_gate gate (
                .clk       (clk),
                .enable    (store && tail == SLOT),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
""", """            always @(posedge clk) if (scan_en || (store && tail == SLOT)) begin
""", "the skid clock gate")

    # Drop the term under test from a copy of the apply condition
    terms = ["held", "(beats == 2'd0)", "!group_valid", "!forming", "!abort"]
    if mutant == "no-group":
        terms.remove("!group_valid")
    any_beats = [term for term in terms if term != "(beats == 2'd0)"]
    text = replace_once(text,
                        "    assign apply       = held && (beats == 2'd0) && !group_valid && !forming && !abort;\n",
                        f"    assign apply       = {' && '.join(terms)};\n"
                        f"    wire   any_beats   = {' && '.join(any_beats)};\n",
                        "the apply condition")

    end = text.rindex("endmodule")
    return text[:end] + """    // Start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (reset);
        end else begin
            beats_redundant: assert (any_beats == apply);
        end
    end

""" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Prove the beats term of the strip apply condition redundant")
    parser.add_argument("build", help="folder for the derived copy and the proof")
    parser.add_argument("--mutant", choices=["none", "no-group"], default="none",
                        help="no-group drops !group_valid from the condition, which must fail")
    parser.add_argument("--timeout", type=int, default=120, help="seconds each engine may take")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Derive the checked copies from the release 1.4 RTL and the four-lane tree
    texts = release_ingress(build)
    failed = False
    for lanes in (3, 4):
        job = f"{NAME}_{lanes}"
        folder = build / job
        folder.mkdir(exist_ok=True)
        say(f"deriving the checked ingress for LANES = {lanes}, mutant {arguments.mutant}")
        (folder / INGRESS).write_text(ingress_with_check(texts[lanes], arguments.mutant))

        # Write the job, with two engines
        lines = ["[tasks]", "smt", "pdr", "",
                 "[options]", "mode prove", "smt: depth 12", f"timeout {arguments.timeout}", "",
                 "[engines]", "smt: smtbmc yices", "pdr: abc pdr", "",
                 "[script]", f"read -formal {INGRESS}", f"chparam -set LANES {lanes} viu_flow_ingress",
                 "prep -top viu_flow_ingress", "",
                 "[files]", INGRESS]
        (folder / f"{job}.sby").write_text("\n".join(lines) + "\n")

        # Run both engines
        say(f"proving LANES = {lanes} with smtbmc yices and abc pdr")
        try:
            result = subprocess.run(["sby", "-j", "2", "-f", f"{job}.sby"], cwd=folder, capture_output=True, text=True)
        except FileNotFoundError:
            sys.exit(f"{NAME}: sby is not installed")
        (folder / f"{job}.log").write_text(result.stdout + result.stderr)

        # Report failures from reset, but not the induction's own traces
        verdicts = []
        for line in result.stdout.splitlines():
            if "] " not in line or ".induction" in line:
                continue
            task = line.split("[", 1)[-1].split("]")[0]
            message = " ".join(line.split("] ", 1)[-1].split())
            if "DONE (" in line:
                verdicts.append(message)
            if "DONE (" in line or "Assert failed" in line or ("failed assertion" in line and " step " in line):
                say(f"{task} {message}")
        if result.returncode != 0 or len(verdicts) != 2 or not all(line.startswith("DONE (PASS") for line in verdicts):
            say(f"LANES = {lanes} not proved, see {job}/{job}.log")
            failed = True

    if failed:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
