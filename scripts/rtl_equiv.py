#!/usr/bin/env python3
# Formal check of synthesis: RTL against the hierarchical netlist, and that netlist against the flat one
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
ORFS_NETLIST = "build/flow/orfs/results/sky130hd/updraft_bgs/base/1_2_yosys.v"
FLAT_NETLIST = "build/flow/results/1_synth.v"
NOTE_FIELDS = ("gold_rtl_registers", "gold_registers", "gate_registers", "gold_inputs", "gold_outputs",
               "gold_boxed_pins", "paired_bits", "sequential_gold_bits", "sequential_gate_bits", "gold_reset_bits",
               "constant_start_bits", "power_up_gold_bits", "power_up_gate_bits", "power_up_shared_bits",
               "unknown_constants", "zeroed_unknowns", "miter_inputs")

# Outputs that only address a buffer port are compared while that port's enable is high
QUALIFIED = {
    "dem_sweep": [("rd_addr", "rd_en"), ("wr_addr", "wr_en")],
}

# Outputs compared (--outputs); empty compares every output
COMPARED = []

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message, flush=True)


def tool_env():
    env = dict(os.environ)
    env["TMPDIR"] = "/tmp"
    env["TERM"] = "xterm"
    return env


def run_logged(command, log, env, timeout):
    # ABC leaves unsolved miters in its working folder, so every tool runs next to its log
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout, cwd=os.path.dirname(os.path.abspath(log)))
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def prepare(side, out, netlist, env, timeout):
    env = dict(env, EQUIV_SIDE=side, EQUIV_OUT=out)
    if side == "rtl":
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        env["EQUIV_RTL"] = " ".join(os.path.join(ROOT, name) for name in design["files"])
    else:
        env["EQUIV_NETLIST"] = netlist
    log = out + ".log"
    if os.path.exists(out):
        os.remove(out)
    status, seconds = run_logged(["yosys", "-q", "-l", log + ".yosys", "-c",
                                  os.path.join(SCRIPTS, "rtl_equiv_prep.tcl")], log, env, timeout)
    if status != 0 or not os.path.exists(out):
        fail("%s side could not be read (status %s, log in %s)" % (side, status, log))
        return None
    return seconds


def module_names(rtlil):
    names = []
    with open(rtlil) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1].lstrip("\\")
                if not name.startswith("sky130_"):
                    names.append(name)
    return names


def file_tag(module):
    return re.sub(r"[^A-Za-z0-9]+", "_", module).strip("_")


def abc_verdict(text):
    if "Networks are equivalent" in text and "not equivalent" not in text.lower():
        return "PASS", ""
    if "The network has no latches. Running CEC." in text and re.search(r"^UNSATISFIABLE ", text, re.M) \
            and not re.search(r"^SATISFIABLE", text, re.M):
        # a miter without registers goes to combinational checking, where UNSATISFIABLE is the proof
        return "PASS", ""
    if "Networks are not equivalent" in text or "was asserted in frame" in text \
            or re.search(r"^SATISFIABLE", text, re.M):
        frame = re.search(r"asserted in frame (\d+)", text)
        return "FAIL", "not equivalent" + (" (output differs in frame %s)" % frame.group(1) if frame else "")
    lines = [line for line in text.splitlines() if line.strip()]
    return "FAIL", "undecided: " + (lines[-1] if lines else "no output from ABC")


def attempt(module, method, start, qualified, work, env, timeout):
    tag = "%s.%s.%s%s%s" % (file_tag(module), method, start, ".qualified" if qualified else "",
                            ".outputs_" + "_".join(COMPARED) if COMPARED else "")
    aiger = os.path.join(work, tag + ".aig")
    notes_file = os.path.join(work, tag + ".json")
    for stale in (aiger, notes_file):
        if os.path.exists(stale):
            os.remove(stale)
    miter_env = dict(env, EQUIV_GOLD=os.path.join(work, "..", "rtl.il"),
                     EQUIV_GATE=os.path.join(work, "..", "netlist.il"), EQUIV_MODULE=module,
                     EQUIV_AIGER=aiger, EQUIV_NOTES=notes_file, EQUIV_CUT="1" if method == "cut" else "0",
                     EQUIV_FREE_START="1" if start == "any" else "0",
                     EQUIV_QUALIFY=" ".join("%s=%s" % pair for pair in qualified),
                     EQUIV_OUTPUTS=" ".join(COMPARED))
    status, build_seconds = run_logged(["yosys", "-q", "-l", os.path.join(work, tag + ".yosys.log"), "-y",
                                        os.path.join(SCRIPTS, "rtl_equiv_miter.py")],
                                       os.path.join(work, tag + ".miter.log"), miter_env, timeout)
    row = {"module": module, "method": method, "start": start, "qualified": " ".join("%s=%s" % pair for pair in qualified),
           "result": "FAIL", "reason": "", "seconds": build_seconds}
    if os.path.exists(notes_file):
        with open(notes_file) as handle:
            notes = json.load(handle)
        row.update({key: notes.get(key) for key in NOTE_FIELDS})
        row["clocks"] = len(set(notes.get("gold_clocks", [])) | set(notes.get("gate_clocks", [])))
        if notes.get("errors"):
            row["reason"] = "; ".join(notes["errors"])
            return row
    if status != 0 or not os.path.exists(aiger):
        row["reason"] = "miter not built (status %s, log in %s)" % (status, os.path.join(work, tag + ".miter.log"))
        return row

    abc_log = os.path.join(work, tag + ".abc.log")
    # Without pairs, signal correspondence at a higher conflict limit first lets the induction of
    # dprove finish on the larger modules (xfm_engine)
    scorr = "&get; &scorr -C 5000; &put; " if method == "sequential" else ""
    commands = "read_aiger %s; print_stats; %sdprove -v" % (aiger, scorr)
    status, prove_seconds = run_logged(["yosys-abc", "-c", commands], abc_log, env, timeout)
    row["seconds"] += prove_seconds
    with open(abc_log) as handle:
        text = handle.read()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if stats:
        row["aig_latches"], row["aig_ands"] = int(stats.group(3)), int(stats.group(4))
    if status == "timeout":
        row["reason"] = "no decision within %d s" % timeout
    else:
        row["result"], row["reason"] = abc_verdict(text)
    return row


def use_check(module, qualified, work, env, timeout):
    """The design must not depend on a qualified output while its enable is low"""
    tag = "%s.use" % file_tag(module)
    notes_file = os.path.join(work, tag + ".json")
    if os.path.exists(notes_file):
        os.remove(notes_file)
    use_env = dict(env, EQUIV_GOLD=os.path.join(work, "..", "rtl.il"), EQUIV_TOP="updraft_bgs", EQUIV_MODULE=module,
                   EQUIV_WORK=work, EQUIV_NOTES=notes_file,
                   EQUIV_QUALIFY=" ".join("%s=%s" % pair for pair in qualified))
    status, seconds = run_logged(["yosys", "-q", "-l", os.path.join(work, tag + ".yosys.log"), "-y",
                                  os.path.join(SCRIPTS, "rtl_equiv_use.py")],
                                 os.path.join(work, tag + ".log"), use_env, timeout)
    if status != 0 or not os.path.exists(notes_file):
        return seconds, ["use check not built (status %s, log in %s)" % (status, os.path.join(work, tag + ".log"))]
    with open(notes_file) as handle:
        notes = json.load(handle)
    problems = list(notes["errors"])
    lanes = {(lane["output"], lane["lane"]) for lane in notes["lanes"]}
    for output, enable in qualified:
        if not any(name == output for name, _ in lanes):
            problems.append("%s: no lane was checked" % output)
    for lane in notes["lanes"]:
        abc_log = lane["aiger"] + ".abc.log"
        status, abc_seconds = run_logged(["yosys-abc", "-c", "read_aiger %s; print_stats; dprove -v" % lane["aiger"]],
                                         abc_log, env, timeout)
        seconds += abc_seconds
        with open(abc_log) as handle:
            result, reason = abc_verdict(handle.read())
        if status != 0 or result != "PASS":
            problems.append("the design uses %s lane %d while %s is low (%s)"
                            % (lane["output"], lane["lane"], lane["enable"], reason or status))
    return seconds, problems


def prove_module(module, work, env, timeout):
    # Registers paired by name make a combinational proof of most modules. Where synthesis merged or
    # recoded registers, the pairs can fail without a fault, and the proof without pairs decides.
    # Power-up from any value is tried before power-up at 0, and qualified outputs come last.
    qualified = QUALIFIED.get(module.split("$", 1)[0], [])
    plans = [("any", []), ("zero", [])] + ([("any", qualified), ("zero", qualified)] if qualified else [])
    tried = []
    seconds = 0.0
    for start, outputs in plans:
        for method in ("cut", "sequential"):
            row = attempt(module, method, start, outputs, work, env, timeout)
            seconds += row["seconds"]
            if row["result"] == "PASS" and outputs:
                use_seconds, problems = use_check(module, outputs, work, env, timeout)
                seconds += use_seconds
                if problems:
                    row["result"], row["reason"] = "FAIL", "; ".join(problems)
                    tried.append("%s, %s start, qualified: %s" % (method, start, row["reason"]))
                    row["reason"] = "; ".join(tried)
                    row["seconds"] = seconds
                    return row
            if row["result"] == "PASS":
                row["seconds"] = seconds
                row["reason"] = "; ".join(tried)
                return row
            tried.append("%s, %s start%s: %s" % (method, start, ", qualified" if outputs else "", row["reason"]))
    row["reason"] = "; ".join(tried)
    row["seconds"] = seconds
    return row


FLOP = re.compile(r"^\s+sky130_fd_sc_hd__(?:df|sdf|edf)\w+\s+\\?(\S+)\s*\(")


def netlist_flops(path, hierarchical):
    """Register bit names of a netlist, with the instance path and without the cell suffix"""
    names = set()
    prefix = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                module = line.split()[1].lstrip("\\")
                prefix = module.split("$", 1)[1] + "." if hierarchical and "$" in module else ""
                prefix = prefix.replace("updraft_bgs.", "", 1)
                continue
            match = FLOP.match(line)
            if match:
                names.add(prefix + match.group(1).split("$", 1)[0])
    return names


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_classes(out, work, modules, netlist, flat):
    """Sort the RTL's register bits by what synthesis and the netlist stage made of them"""
    rtl = {}
    constant = set()
    for module in modules:
        notes_file = os.path.join(work, "%s.cut.any.json" % file_tag(module))
        if not os.path.exists(notes_file):
            fail("register classes: no notes for %s" % module)
            continue
        with open(notes_file) as handle:
            notes = json.load(handle)
        prefix = module.split("$", 1)[1].replace("updraft_bgs", "", 1).lstrip(".") if "$" in module else ""
        prefix = prefix + "." if prefix else ""
        for name in notes.get("gold_names", []):
            rtl[prefix + name] = module
        constant.update(prefix + name for name in notes.get("gold_constant_names", []))
    hier_names = netlist_flops(netlist, hierarchical=True)
    flat_names = netlist_flops(flat, hierarchical=False)
    classes = {
        "same name in the flat netlist": sorted(name for name in rtl if name in flat_names),
        "removed by the netlist stage (unread outputs)": sorted(name for name in rtl
                                                             if name in hier_names and name not in flat_names),
        "dropped by synthesis as constant or never written": sorted(constant),
        "merged or dropped by synthesis (no flop of that name)": sorted(name for name in rtl
                                                                       if name not in hier_names),
        "netlist flops with no RTL register of that name": sorted(name for name in flat_names if name not in rtl),
    }
    lines = ["RTL register bits with a name: %d (constant ones before they were dropped: %d more)"
             % (len(rtl), len(constant)),
             "Flops: %d in the hierarchical netlist, %d in the flat netlist" % (len(hier_names), len(flat_names))]
    for title, names in classes.items():
        counts = {}
        for name in names:
            counts[pattern(name)] = counts.get(pattern(name), 0) + 1
        lines.append("")
        lines.append("%s: %d" % (title, len(names)))
        for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            lines.append("  %6d  %s" % (count, key))
    with open(os.path.join(out, "registers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {title: len(names) for title, names in classes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=ORFS_NETLIST, help="hierarchical netlist of synthesis")
    parser.add_argument("--flat", default=FLAT_NETLIST, help="flat netlist of the netlist stage")
    parser.add_argument("--out", default="build/rtl_equiv")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--module", action="append", help="prove only these modules (repeatable)")
    parser.add_argument("--skip-flat", action="store_true", help="leave out the flat netlist comparison")
    parser.add_argument("--qualify", action="append",
                        help="MODULE:OUTPUT=ENABLE, replacing the built-in table of qualified outputs (repeatable)")
    parser.add_argument("--outputs", action="append",
                        help="compare only these outputs of the modules given with --module (repeatable); "
                             "for locating an undecided output, never a pass of the module")
    parser.add_argument("--use-only", action="store_true",
                        help="run only the check that the design ignores qualified outputs while disabled")
    args = parser.parse_args()
    if args.outputs:
        if not args.module:
            print("FAIL --outputs needs --module")
            return 1
        COMPARED.extend(args.outputs)
    if args.qualify:
        QUALIFIED.clear()
        for item in args.qualify:
            kind, pair = item.split(":", 1)
            QUALIFIED.setdefault(kind, []).append(tuple(pair.split("=", 1)))

    start = time.time()
    out = os.path.abspath(args.out)
    work = os.path.join(out, "modules")
    os.makedirs(work, exist_ok=True)
    env = tool_env()
    for path in [args.netlist] + ([] if args.skip_flat or args.module else [args.flat]):
        if not os.path.exists(os.path.join(ROOT, path)):
            fail("input %s is missing" % path)
    if failures:
        return 1

    # Both sides as RTLIL
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        rtl_job = pool.submit(prepare, "rtl", os.path.join(out, "rtl.il"), None, env, args.timeout)
        netlist_job = pool.submit(prepare, "netlist", os.path.join(out, "netlist.il"),
                                  os.path.abspath(os.path.join(ROOT, args.netlist)), env, args.timeout)
        if rtl_job.result() is None or netlist_job.result() is None:
            return 1

    rtl_modules = module_names(os.path.join(out, "rtl.il"))
    netlist_modules = module_names(os.path.join(out, "netlist.il"))
    for name in sorted(set(rtl_modules) - set(netlist_modules)):
        fail("module %s of the RTL has no netlist module" % name)
    for name in sorted(set(netlist_modules) - set(rtl_modules)):
        fail("netlist module %s has no RTL module" % name)
    modules = [name for name in netlist_modules if name in rtl_modules]
    if args.module:
        modules = [name for name in modules if name in args.module]
        for name in set(args.module) - set(modules):
            fail("module %s not found" % name)

    if args.use_only:
        for name in modules:
            qualified = QUALIFIED.get(name.split("$", 1)[0])
            if not qualified:
                fail("%s has no qualified outputs" % name)
                continue
            seconds, problems = use_check(name, qualified, work, env, args.timeout)
            for problem in problems:
                fail("%s: %s" % (name, problem))
            if not problems:
                print("PASS %s: the design ignores %s (%.1f s)"
                      % (name, " and ".join("%s while %s is low" % pair for pair in qualified), seconds))
        print("rtl_equiv took %.0f s" % (time.time() - start))
        return 1 if failures else 0

    # One sequential proof per module, the long ones with qualified outputs first
    modules.sort(key=lambda name: name.split("$", 1)[0] not in QUALIFIED)
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(prove_module, name, work, env, args.timeout): name for name in modules}
        for job in concurrent.futures.as_completed(jobs):
            row = job.result()
            rows.append(row)
            if row["result"] == "PASS":
                how = ("%s bits paired by name" % row.get("paired_bits") if row["method"] == "cut"
                       else "sequential, no pairs")
                how += ", power-up %s" % ("at any value" if row["start"] == "any" else "at 0")
                if row["qualified"]:
                    how += ", qualified %s" % row["qualified"]
                if COMPARED:
                    how += ", only the outputs %s compared" % " ".join(COMPARED)
                print("PASS %s: %s RTL and %s netlist register bits, %s outputs, %s (%.1f s)"
                      % (row["module"], row.get("gold_rtl_registers"), row.get("gate_registers"),
                         row.get("gold_outputs"), how, row["seconds"]), flush=True)
            else:
                fail("%s: %s" % (row["module"], row["reason"]))
    rows.sort(key=lambda row: row["module"])
    fields = ["module", "result", "method", "start", "qualified"] + list(NOTE_FIELDS) + ["clocks", "aig_latches", "aig_ands",
                                                                    "seconds", "reason"]
    for row in rows:
        row["seconds"] = round(row["seconds"], 1)
    with open(os.path.join(out, "modules.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    passed = sum(1 for row in rows if row["result"] == "PASS")
    print("%d of %d modules proved equal to the RTL" % (passed, len(rows)))
    for power_up, title in (("any", "power-up at any value"), ("zero", "power-up at 0 only")):
        count = sum(1 for row in rows if row["result"] == "PASS" and row["start"] == power_up and not row["qualified"])
        print("  %d with %s" % (count, title))
    count = sum(1 for row in rows if row["result"] == "PASS" and row["qualified"])
    print("  %d with qualified outputs" % count)

    # Hierarchical netlist against the flat one
    if not args.skip_flat and not args.module:
        flat_env = dict(env, EQUIV_HIER=os.path.abspath(os.path.join(ROOT, args.netlist)),
                        EQUIV_FLAT=os.path.abspath(os.path.join(ROOT, args.flat)), EQUIV_WORK=out)
        status, seconds = run_logged(["yosys", "-q", "-l", os.path.join(out, "flat.yosys.log"), "-y",
                                      os.path.join(SCRIPTS, "rtl_equiv_flat.py")],
                                     os.path.join(out, "flat.log"), flat_env, args.timeout)
        notes_file = os.path.join(out, "flat.json")
        notes = {}
        if os.path.exists(notes_file):
            with open(notes_file) as handle:
                notes = json.load(handle)
        if status != 0 or notes.get("errors") or not os.path.exists(os.path.join(out, "flat.aig")):
            fail("flat netlist miter: %s" % ("; ".join(notes.get("errors", [])) or "status %s, log in %s/flat.log"
                                              % (status, out)))
        else:
            abc_log = os.path.join(out, "flat.abc.log")
            status, cec_seconds = run_logged(["yosys-abc", "-c", "read_aiger %s; print_stats; dprove -v"
                                              % os.path.join(out, "flat.aig")], abc_log, env, args.timeout)
            with open(abc_log) as handle:
                result, reason = abc_verdict(handle.read())
            if status == 0 and result == "PASS":
                print("PASS flat netlist: %d flops paired by instance, %d removed by the netlist stage without "
                      "effect, %d compared outputs and pins (%.1f s)"
                      % (notes["matched_flops"], notes["removed_flops"], notes["compared_outputs"],
                         seconds + cec_seconds))
            else:
                fail("flat netlist against the hierarchical one: %s" % (reason if status == 0 else status))

    if not args.module and not args.skip_flat:
        counts = register_classes(out, work, modules, os.path.join(ROOT, args.netlist), os.path.join(ROOT, args.flat))
        for title, count in counts.items():
            print("registers, %s: %d" % (title, count))
        print("register classes by name pattern in %s" % os.path.join(out, "registers.txt"))

    print("rtl_equiv took %.0f s" % (time.time() - start))
    if failures:
        print("FAIL rtl_equiv: %d failures" % len(failures))
        return 1
    print("PASS rtl_equiv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
