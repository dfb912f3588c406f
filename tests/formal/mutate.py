#!/usr/bin/env python3
"""Write a gold and a mutated copy of one RTL module for the equivalence miters."""
import argparse
import pathlib
import sys

# Each entry gives the file, module, line, original text, replacement and summary
MUTATIONS = {
    "traceback_13": (
        "fic_traceback.sv", "fic_traceback", 65,
        "assign start_flush_short = run && !job_active && !serial_active && flush_stage == 2'd1;\n",
        "assign start_flush_short = 1'b1 && !serial_active && flush_stage == 2'd1;\n",
        "run && !job_active stuck at 1 in start_flush_short",
    ),
    "traceback_bad": (
        "fic_traceback.sv", "fic_traceback", 65,
        "assign start_flush_short = run && !job_active && !serial_active && flush_stage == 2'd1;\n",
        "assign start_flush_short = run && !job_active && !serial_active && flush_stage == 2'd0;\n",
        "start_flush_short compares flush_stage against 2'd0",
    ),
    "apb_24": (
        "apb_bridge.sv", "apb_bridge", 160,
        "    if (core_state == CORE_IDLE && req_seen) begin\n"
        "      reg_addr  <= {address_q, 2'b00};\n"
        "      reg_write <= write_q;\n"
        "      reg_wdata <= wdata_q;\n"
        "    end\n",
        "    begin\n"
        "      if (core_state == CORE_IDLE && req_seen) begin\n"
        "        reg_addr  <= {address_q, 2'b00};\n"
        "        reg_wdata <= wdata_q;\n"
        "      end\n"
        "      if (!(core_state == CORE_IDLE && req_seen))\n"
        "        reg_write <= write_q;\n"
        "    end\n",
        "load condition inverted for reg_write only",
    ),
    "apb_bad": (
        "apb_bridge.sv", "apb_bridge", 160,
        "    if (core_state == CORE_IDLE && req_seen) begin\n"
        "      reg_addr  <= {address_q, 2'b00};\n"
        "      reg_write <= write_q;\n"
        "      reg_wdata <= wdata_q;\n"
        "    end\n",
        "    begin\n"
        "      if (core_state == CORE_IDLE && req_seen) begin\n"
        "        reg_addr  <= {address_q, 2'b00};\n"
        "        reg_wdata <= wdata_q;\n"
        "      end\n"
        "      if (core_state == CORE_WAIT && req_seen)\n"
        "        reg_write <= write_q;\n"
        "    end\n",
        "reg_write loaded in CORE_WAIT instead of CORE_IDLE",
    ),
}


def rename(text, module, suffix):
    header = f"module {module}\n" if f"module {module}\n" in text else f"module {module} ("
    if text.count(header) != 1:
        sys.exit(f"mutate: no single header for module {module}")
    return text.replace(header, header.replace(module, f"{module}_{suffix}", 1), 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    source, module, line, old, new, summary = MUTATIONS[args.mutation]
    text = (args.rtl / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"mutate: the text of {args.mutation} is not found once in {source}")
    # The line number ties the change to the one the mutant draw reports
    found = text[:text.index(old)].count("\n") + 1
    changed = found + next(i for i, row in enumerate(old.splitlines()) if row != new.splitlines()[i])
    if changed != line:
        sys.exit(f"mutate: {args.mutation} changes {source} line {changed}, expected {line}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{module}_gold.sv").write_text(rename(text, module, "gold"))
    (args.out / f"{module}_mutant.sv").write_text(rename(text.replace(old, new), module, "mutant"))
    print(f"{args.mutation}: {source} line {line}, {summary}")


if __name__ == "__main__":
    main()
