#!/usr/bin/env python3
"""Proves surviving mutants equal to the RTL at the outputs of the units around them."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / "tests/cases/survivors"
SCRIPTS = ROOT / "scripts/proofs"
CLOCK_GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"
TABLE_MODEL = "scripts/proofs/sram_256x64.sv"
QUEUE_MODEL = "scripts/proofs/sram_64x64.sv"

# Units
# An engine unit is cut out of road_engine with its instances, the clock gates of
# road_engine itself that it names together with the logic of their enables, and the
# registers of road_engine that it names, such as the reset hold that keeps every clock
# gate open through reset (gates_open). Every input of the cut becomes an input that both
# designs share, and every signal that leaves the cut is compared. Open model inputs
# (free) are shared the same way. Probes are inner signals that the lemmas read, and
# they are not compared.
UNITS = {
    "scoring": {
        "top": "road_engine",
        "instances": ["u_scorer", "u_best_four", "u_packer"],
        "registers": ["gates_open"],
        "probes": {
            "u_scorer.read_group": "probe_read_group",
            "u_scorer.read_valid": "probe_read_valid",
            "u_scorer.read_first": "probe_read_first",
            "u_scorer.candidate_valid": "probe_candidate_valid",
            "u_scorer.candidate_first": "probe_candidate_first",
            "u_best_four.sorted_valid": "probe_sorted_valid",
            "u_best_four.sorted_first": "probe_sorted_first",
            "u_best_four.sorted_road": "probe_sorted_road",
            "u_best_four.sorted_mask": "probe_sorted_mask",
            "u_best_four.sorted_score": "probe_sorted_score",
            "u_best_four.result_valid": "probe_result_valid",
            "u_best_four.result_road": "probe_result_road",
            "u_best_four.result_mask": "probe_result_mask",
            "u_best_four.result_score": "probe_result_score",
            "u_packer.finished_record": "probe_finished_record",
            "u_packer.finished_seq": "probe_finished_seq",
        },
    },
    "pass_start": {
        "top": "road_engine",
        "instances": ["u_scorer", "u_best_four"],
    },
    # The table's copies of the valids and of the idle term load what hit_valid_q, cfg_valid_q
    # and the idle registers load on every edge, or take the reset with them, so on every edge
    # of the proof's running clock table_hit_q equals hit_valid_q and table_cfg_go equals
    # table_go. A reset with the clock stopped, after which the copies may differ until the
    # first edge, is outside these proofs, as it is for every case.
    "lookup": {
        "top": "road_engine",
        "instances": ["u_lookup"],
        "registers": ["gates_open"],
        "free": {"u_lookup.u_table.read_word": "table_read_word"},
        "assume": ["table_hit_q == hit_valid_q", "table_cfg_go == table_go"],
    },
    "binning": {
        "top": "road_engine",
        "instances": ["u_lookup", "u_histogram"],
        "registers": ["gates_open"],
        "free": {"u_lookup.u_table.read_word": "table_read_word"},
        "probes": {
            "u_lookup.bin_enable": "probe_bin_enable",
            "u_lookup.bin_layers": "probe_bin_layers",
            "u_lookup.bin_mask": "probe_bin_mask",
        },
    },
    # The RoI port's valid and sequence registers stay with the fetch unit, which alone
    # reads them
    "fetch": {
        "top": "road_engine",
        "instances": ["u_fetch"],
        "gates": ["u_roi_gate"],
        "registers": ["gates_open", "roi_valid_q", "roi_seq_q"],
        "probes": {
            "roi_valid_q": "probe_roi_valid",
            "roi_seq_q": "probe_roi_seq",
            "u_fetch.slot_full": "probe_slot_full",
            "u_fetch.slot_seq": "probe_slot_seq",
        },
    },
    # The judge's verdicts are read by the dispatch control alone. The reset hold of the
    # dispatcher opens the judge's gates on the first edge after a reset.
    "dispatch": {
        "top": "dispatcher",
        "files": ["rtl/common/clock_gate.sv", "rtl/top/roi_input.sv", "rtl/top/descriptor_queue.sv",
                  "rtl/top/head_judge.sv", "rtl/top/dispatch_control.sv", "rtl/top/dispatcher.sv"],
        "models": [QUEUE_MODEL],
        "instances": ["u_judge", "u_control"],
        "registers": ["gates_open"],
        "probes": {"u_judge.verdict_newer": "probe_verdict_newer"},
    },
    "arbiter": {
        "top": "bank_arbiter",
        "files": ["rtl/common/clock_gate.sv", "rtl/top/bank_arbiter.sv"],
        # Reads and writes never meet on one bank (interface, Bank access)
        "assume": ["!(write_valid && |read_valid)"],
    },
}


def same(*ports):
    return "{%s} == {%s}" % (", ".join(f"gold_{port}" for port in ports),
                             ", ".join(f"gate_{port}" for port in ports))


def equal_while(condition, *ports):
    return f"!({condition}) || {same(*ports)}"


def zero_unless(field, condition):
    return f"!(|{field}) || ({condition})"


# Lemmas
# A lemma is asserted beside the outputs, never assumed. The search proves all the
# assertions of a case together from the reset state, so each lemma is proved by the
# same induction that may use it, and a lemma that fails leaves the case undecided.
#
# Facts of the scoring unit that hold in every state reached from reset. They are
# proved together with the outputs, which lets the search take them as its induction
# hypothesis. A pass moves one group per cycle through the read, candidate and sorted
# registers, so any group but the first has the group before it one stage ahead. The
# mutant's running list may differ only until the next first group is merged, and it
# is equal whenever the finished register can load it.
RESULT = ("probe_result_road", "probe_result_mask", "probe_result_score")
SORTED = ("probe_sorted_road", "probe_sorted_mask", "probe_sorted_score")
PASS_LEMMAS = [
    "!gold_score_active || gold_probe_read_group[0] || gold_probe_read_valid",
    "!gold_probe_read_valid || gold_probe_read_first || gold_probe_candidate_valid",
    "!gold_probe_candidate_valid || gold_probe_candidate_first || gold_probe_sorted_valid",
    "!gold_probe_sorted_valid || gold_probe_sorted_first || " + same(*RESULT),
    "!gold_probe_sorted_valid || " + same(*SORTED),
    "!gold_probe_result_valid || " + same(*RESULT),
    "!gold_gates_open || (" + same(*RESULT) + " && " + same(*SORTED) + ")",
    same("probe_finished_record", "probe_finished_seq"),
]

# Lemmas of the binning and fetch units
# Where a clock gate holds a register, the mutant may load a value that the original
# never does, and the reader ignores the register until its valid is set. Each lemma
# says either that a field of the original is zero without its valid, or that both
# designs hold the same field while a valid or the reset hold is set.
#
# The histogram ORs a mask into a buffer only together with that buffer's layer
# bits, and a buffer's layer bits are zero unless its bin_enable is set. The
# mutant's mask, loaded in idle cycles, is equal again whenever a bin_enable is set,
# because both masks load with every bin request.
BIN_LEMMAS = [zero_unless(f"gold_probe_bin_layers[{8 * b + 7}:{8 * b}]", f"gold_probe_bin_enable[{b}]")
              for b in range(2)]
BIN_LEMMAS += [equal_while("|gold_probe_bin_enable", "probe_bin_mask")]

# The RoI sequence register without its reset differs only from a reset to the first
# edge after it, when the reset hold loads it. The input slot takes the old value on
# that edge and keeps it until the next RoI fills the slot. The contexts load the slot
# only on a claim, which needs a full slot, or on the reset hold's edge, when both
# slots still hold the reset's zero. No RoI is captured while the reset hold is high.
ROI_LEMMAS = [
    equal_while("!gold_gates_open", "probe_roi_seq"),
    "!gold_gates_open || !gold_probe_roi_valid",
    equal_while("gold_probe_slot_full", "probe_slot_seq"),
    equal_while("gold_gates_open", "probe_slot_seq"),
]

# The judge's verdict register without its reset keeps its old value from a reset to the
# first edge after it, when the reset hold opens the stage-2 gate and both designs load
# the reset's zero from stage 1
VERDICT_LEMMAS = [equal_while("!gold_gates_open", "probe_verdict_newer")]

# Cases
# Each case is a patch in tests/cases/survivors, the unit it is proved in, the inputs
# held at a constant, whether ROADS applies and the lemmas.
CASES = {
    "best_four_sorted_valid": {"unit": "scoring", "held": {"test_mode": 0}, "roads": True,
                               "lemmas": PASS_LEMMAS},
    "scorer_candidate_valid": {"unit": "scoring", "held": {"test_mode": 0}, "roads": True,
                               "lemmas": PASS_LEMMAS},
    "lookup_read_issued": {"unit": "lookup", "held": {}, "roads": True},
    "scorer_read_first": {"unit": "pass_start", "held": {}, "roads": True},
    "lookup_mask_gates_open": {"unit": "binning", "held": {}, "roads": True,
                               "lemmas": BIN_LEMMAS},
    "lookup_bin_gates_open": {"unit": "binning", "held": {}, "roads": True,
                              "lemmas": BIN_LEMMAS},
    "arbiter_wrap_index": {"unit": "arbiter", "held": {}, "roads": False},
    "engine_roi_seq": {"unit": "fetch", "held": {"test_mode": 0}, "roads": False,
                       "lemmas": ROI_LEMMAS},
    "fetch_bank_issue": {"unit": "fetch", "held": {"test_mode": 0}, "roads": False},
    "judge_verdict_newer_reset": {"unit": "dispatch", "held": {}, "roads": False,
                                  "lemmas": VERDICT_LEMMAS},
    "lookup_read_issued_low": {"unit": "lookup", "held": {}, "roads": True},
}


class CannotRun(Exception):
    pass


def unit_files(unit):
    if "files" in unit:
        return unit["files"]
    design = json.loads((ROOT / "designs/road_engine.json").read_text())
    files = [name for name in design["files"] if not name.endswith("sram_256x64.sv")]
    if "rtl/engine/road_engine.sv" not in files:
        raise CannotRun("designs/road_engine.json lists no rtl/engine/road_engine.sv")
    return files


def run(command, log, timeout, cwd=ROOT, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def copy_design(work, files, patch):
    copy = work / "gate_rtl"
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    with open(patch) as stream:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def extract(unit, rtl_root, roads, side, work, timeout):
    models = [CLOCK_GATE_MODEL] + ([TABLE_MODEL] if unit["top"] == "road_engine" else []) + unit.get("models", [])
    environment = dict(os.environ, NAME=side, TOP=unit["top"], OUT=str(work / side),
                       PARAMETERS=f"-G ROADS={roads}" if roads else "",
                       FILES=" ".join(models + [str(rtl_root / name) for name in unit_files(unit)]),
                       INSTANCES=" ".join(unit.get("instances", [])),
                       GATES=" ".join(unit.get("gates", [])),
                       REGISTERS=" ".join(unit.get("registers", [])),
                       FREE=" ".join(f"{wire} {port}" for wire, port in unit.get("free", {}).items()),
                       PROBES=" ".join(f"{wire} {port}" for wire, port in unit.get("probes", {}).items()))
    status = run(["yosys", "-q", "-l", str(work / f"extract_{side}.log"), "-c", str(SCRIPTS / "extract.tcl")],
                 work / f"extract_{side}.out", timeout, environment=environment)
    if status != 0:
        raise CannotRun(f"the {side} unit was not built, see {work}/extract_{side}.out")
    module = json.loads((work / f"{side}.json").read_text())["modules"][side]
    return [(port, info["direction"], len(info["bits"])) for port, info in module["ports"].items()]


def proof_top(ports, held, assumptions, lemmas):
    declared = []
    connections = {"gold": [], "gate": []}
    outputs = []
    compared = []
    for port, direction, width in ports:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port):
            raise CannotRun(f"port {port} needs a plain name")
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and port in held:
            for side in connections:
                connections[side].append(f".{port}({width}'d{held[port]})")
        elif direction == "input":
            declared.append(f"  input wire {vector}{port}")
            for side in connections:
                connections[side].append(f".{port}({port})")
        elif direction == "output":
            for side in connections:
                connections[side].append(f".{port}({side}_{port})")
            outputs.append((port, vector))
            if not port.startswith("probe_"):
                compared.append(port)
        else:
            raise CannotRun(f"port {port} is an {direction}")
    if "rst_n" in held or "rst_n" not in [port for port, _, _ in ports]:
        raise CannotRun("the unit has no free rst_n")
    if not compared:
        raise CannotRun("the unit has no outputs")

    # A lemma that names a wire the units do not bring out must stop the case, not read an
    # undriven net
    lines = ["// Written by scripts/proofs/prove_survivors.py", "`default_nettype none", "module proof_top (", ",\n".join(declared), ");", ""]
    for port, vector in outputs:
        lines.append(f"  wire {vector}gold_{port}, gate_{port};")
    for side in ("gold", "gate"):
        lines += ["", f"  {side} u_{side} (", ",\n".join(f"    {item}" for item in connections[side]), "  );"]
    lines += ["", "  initial assume (!rst_n);", "", "  always @* begin"]
    for assumption in assumptions:
        lines.append(f"    assume ({assumption});")
    lines.append(f"    outputs: assert ({same(*compared)});")
    for number, lemma in enumerate(lemmas, 1):
        lines.append(f"    lemma_{number}: assert ({lemma});")
    lines += ["  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def verdict(work, status, text):
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\S*\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    size = f"{stats.group(3)} latches, {stats.group(4)} ands" if stats else "no statistics"
    if status == 0 and re.search(r"^Networks are equivalent\.", text, re.M):
        return "PROVED", size
    failed = re.search(r"^Output (\d+) of miter .* was asserted in frame (\d+)\.", text, re.M)
    if status == 0 and failed and re.search(r"^Networks are not equivalent\.", text, re.M):
        asserts = json.loads((work / "proof.ywmap").read_text())["asserts"]
        name = asserts[int(failed.group(1))][0].lstrip("\\")
        if name == "outputs":
            return "DIFFERS", f"outputs differ in step {failed.group(2)} ({size})"
        return "UNDECIDED", f"{name} fails in step {failed.group(2)} ({size})"
    return "UNDECIDED", f"no verdict, see {work}/prove.log ({size})"


def prove(name, roads, timeout, work_root):
    case = CASES[name]
    unit = UNITS[case["unit"]]
    label = f"{name} ROADS={roads}" if roads else name
    work = work_root / (f"{name}_{roads}" if roads else name)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    try:
        patch = CASES_DIR / f"{name}.patch"
        if not patch.is_file():
            raise CannotRun(f"no {patch.relative_to(ROOT)}")
        copy = copy_design(work, unit_files(unit), patch)
        ports = extract(unit, Path("."), roads, "gold", work, timeout)
        if ports != extract(unit, copy, roads, "gate", work, timeout):
            raise CannotRun("the two units have different ports")
        (work / "proof_top.v").write_text(proof_top(ports, case["held"], unit.get("assume", []),
                                                    case.get("lemmas", [])))
        status = run(["yosys", "-q", "-l", "model.log", "-c", str(SCRIPTS / "model.tcl")],
                     work / "model.out", timeout, cwd=work)
        if status != 0:
            raise CannotRun(f"no model was written, see {work}/model.out")

        remaining = max(10, int(timeout - (time.time() - start)))
        status = run(["yosys-abc", "-c", f"read_aiger proof.aig; print_stats; fold; dprove -v -T {remaining}"],
                     work / "prove.log", remaining, cwd=work)
        if status is None:
            return label, "UNDECIDED", f"time-out after {timeout} s", time.time() - start
        result, detail = verdict(work, status, (work / "prove.log").read_text(errors="replace"))
    except CannotRun as error:
        return label, "NOT RUN", str(error), time.time() - start
    except Exception as error:
        return label, "NOT RUN", f"{type(error).__name__}: {error}", time.time() - start
    return label, result, detail, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    parser.add_argument("--roads", type=int, nargs="+", default=[96])
    parser.add_argument("--work", type=Path, default=ROOT / "build/proofs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    arguments = parser.parse_args()

    runs = [(name, roads) for name in arguments.cases
            for roads in (arguments.roads if CASES[name]["roads"] else [None])]
    verdicts = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(prove, name, roads, arguments.timeout, arguments.work.resolve())
                   for name, roads in runs]
        for future in concurrent.futures.as_completed(futures):
            label, result, detail, seconds = future.result()
            print(f"{result:9} {label:38} {seconds:7.1f} s  {detail}", flush=True)
            verdicts.append(result)

    if "UNDECIDED" in verdicts or "NOT RUN" in verdicts:
        print("SURVIVOR PROOFS UNDECIDED")
        return 2
    if "DIFFERS" in verdicts:
        print("SURVIVOR PROOFS FAIL")
        return 1
    print("SURVIVOR PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
