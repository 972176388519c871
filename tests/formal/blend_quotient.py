#!/usr/bin/env python3
# Blend quotient mutant proof

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
HERE = pathlib.Path(__file__).resolve().parent


def expect(text, snippet, name):
    if text.count(snippet) != 1:
        sys.exit(f"blend_quotient: {name} no longer matches the RTL, update this script")


def replace_once(text, old, new, name):
    expect(text, old, name)
    return text.replace(old, new)


def pipeline_with_valid_bits():
    text = (RTL / "viu_group_pipeline.v").read_text()
    text = replace_once(text, "    output wire [LANES+4:0] out_group\n);",
                        "    output wire [LANES+4:0] out_group,\n    output wire [5:9]       probe_late_valid\n);",
                        "group pipeline ports")
    end = text.rindex("endmodule")
    return (text[:end]
            + "    assign probe_late_valid = {late_valid[5], late_valid[6], late_valid[7], late_valid[8], late_valid[9]};\n\n"
            + text[end:])


def blend_with_mutant_chain():
    # The remainder and divisor chains never read the quotient bits, so one
    # copy of them serves both quotient chains.
    text = (RTL / "viu_blend.v").read_text()
    text = replace_once(text, "    output reg  [7:0]  out_cr\n);", """    output reg  [7:0]  out_cr,
    output wire [5:0]  probe_quotient_r,
    output wire [7:0]  probe_quotient_t,
    output wire [9:0]  probe_quotient_t1,
    output wire [8:0]  probe_share,
    output reg  [5:0]  mutant_quotient_r,
    output reg  [7:0]  mutant_quotient_t,
    output reg  [9:0]  mutant_quotient_t1,
    output reg  [8:0]  mutant_share,
    output reg  [7:0]  mutant_y,
    output reg  [7:0]  mutant_cb,
    output reg  [7:0]  mutant_cr
);""", "blend ports")
    expect(text, "            quotient_r  <= {quotient_a, quotient_bits_r};\n", "quotient at R")
    chain = """    // Mutant: stage R of the quotient loads on every edge
    always @(posedge clk) begin
        mutant_quotient_r  <= {quotient_a, quotient_bits_r};
        mutant_quotient_t  <= {mutant_quotient_r, quotient_bits_t};
        mutant_quotient_t1 <= {mutant_quotient_t, quotient_bits_t1};
    end

    wire [9:0] mutant_rounded = mutant_quotient_t1 + 10'd1;

    always @(posedge clk) begin
        mutant_share <= mutant_rounded[9:1];
        mutant_y     <= mix(left_y, right_y, mutant_share);
        mutant_cb    <= mix(left_cb, right_cb, mutant_share);
        mutant_cr    <= mix(left_cr, right_cr, mutant_share);
    end

    assign probe_quotient_r  = quotient_r;
    assign probe_quotient_t  = quotient_t;
    assign probe_quotient_t1 = quotient_t1;
    assign probe_share       = share;

"""
    end = text.rindex("endmodule")
    return text[:end] + chain + text[end:]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: blend_quotient.py BUILD_DIR")
    build = pathlib.Path(sys.argv[1]).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Derive the checked copies from the RTL
    print("blend_quotient: deriving the pipeline and blend copies from rtl/")
    (build / "viu_group_pipeline.v").write_text(pipeline_with_valid_bits())
    (build / "viu_blend.v").write_text(blend_with_mutant_chain())
    (build / "viu_blend_divide.v").write_text((RTL / "viu_blend_divide.v").read_text())
    (build / "blend_quotient.sv").write_text((HERE / "blend_quotient.sv").read_text())

    # Write the job, with two engines
    sources = ["viu_group_pipeline.v", "viu_blend_divide.v", "viu_blend.v", "blend_quotient.sv"]
    job = ["[tasks]", "smt", "pdr", "", "[options]", "mode prove", "timeout 300", "smt: depth 2", "",
           "[engines]", "smt: smtbmc yices", "pdr: abc pdr", "", "[script]"]
    job += [f"read -formal {name}" for name in sources]
    job += ["prep -top blend_quotient", "", "[files]"] + sources
    (build / "blend_quotient.sby").write_text("\n".join(job) + "\n")

    # Run both engines
    print("blend_quotient: proving with smtbmc yices and abc pdr")
    result = subprocess.run(["sby", "-f", "blend_quotient.sby"], cwd=build, capture_output=True, text=True)
    (build / "sby.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if "DONE" in line]
    for line in verdicts:
        print("blend_quotient:", line.split("] ", 1)[-1], line.split("[", 1)[-1].split("]")[0])
    if result.returncode != 0 or len(verdicts) != 2 or not all("PASS" in line for line in verdicts):
        print("blend_quotient: FAIL")
        sys.exit(1)
    print("blend_quotient: PASS")


if __name__ == "__main__":
    main()
