#!/usr/bin/env python3
"""Write the table of the two skew runs, at +5,300 and -5,300 ppm, from their logs.

The logs come from scripts/bench_inside.py, which builds the bench with the checkers of
tb/design_binds.sv. The table is written even when a run failed, and the script then exits with 1.
A missing log or a line that does not parse stops it before anything is written.
"""
import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NUMBER = r"-?[\d.]+"

# each field: the pattern of its line and the names of its groups
FIELDS = {
    "test": (r"^test skew, partner clock ([\d.]+) ns \((-?\d+) ppm\), core clock ([\d.]+) ns$",
             ["partner_ns", "ppm", "core_ns"]),
    "buffer": (r"^partner elastic buffer fill (-?\d+)\.\.(-?\d+) bits of (\d+) \(target (\d+)\) over ([\d.]+) us, "
               r"SKP removed (\d+) inserted (\d+)$",
               ["fill_min", "fill_max", "capacity", "target", "buffer_us", "removed", "inserted"]),
    "length": (r"^run length ([\d.]+) us; partner TLPs sent (\d+) \((\d+) copies with replays\), "
               r"fabric TLPs sent (\d+)$",
               ["run_us", "partner_sent", "partner_copies", "fabric_sent"]),
    "delivered": (r"^delivered to fab_rx (\d+), to the partner (\d+); lost at resets (\d+) and (\d+); "
                  r"Naks sent (\d+) received (\d+); replays (\d+)$",
                  ["fab_rx", "partner_rx", "lost_rx", "lost_tx", "naks_sent", "naks_received", "replays"]),
    "ack": (r"^Ack latency: (\d+) TLPs, peak ([\d.]+) core cycles \(limit (\d+)\)$",
            ["ack_count", "ack_peak", "ack_limit"]),
    "decision": (r"^decision latency: (\d+) TLPs checked \((\d+) accepted, (\d+) Naked, (\d+) duplicates\), "
                 r"max ([\d.]+) mean ([\d.]+) core cycles of ([\d.]+) ns, bound (\d+); (\d+) over, "
                 r"(\d+) held for the next word \(max ([\d.]+)\), (\d+) copies undecided, "
                 r"(\d+) decisions without a copy at the pins$",
                 ["checked", "accepted", "naked", "duplicates", "decision_max", "decision_mean", "period_ns",
                  "bound", "over", "held", "held_max", "undecided", "unmatched"]),
    "verdict": (r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?$", ["verdict", "errors"]),
}
LANE_FILL = r"^lane (\d) elastic FIFO peak fill (\d+) of (\d+) rows$"
LANES = 8


def read_log(path):
    """The fields of one skew run's log; exits on a missing log or a field that does not parse."""
    if not path.is_file():
        sys.exit(f"FAIL ppm-skew: log {path} is missing")
    text = path.read_text(errors="replace")
    run = {"log": path}
    for name, (pattern, groups) in FIELDS.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            sys.exit(f"FAIL ppm-skew: {path}: {len(found)} lines for '{name}', expected one")
        values = found[0] if isinstance(found[0], tuple) else (found[0],)
        run.update(zip(groups, values))
    fills = {int(lane): (int(peak), int(depth)) for lane, peak, depth in re.findall(LANE_FILL, text, re.M)}
    if sorted(fills) != list(range(LANES)):
        sys.exit(f"FAIL ppm-skew: {path}: elastic FIFO fill found for lanes {sorted(fills)}, expected 0 to {LANES - 1}")
    run["fills"] = [fills[lane][0] for lane in range(LANES)]
    run["depth"] = fills[0][1]
    run["errors"] = len(re.findall(r"BENCH ERROR", text))
    return run


def problems(run):
    """Why a run does not count as passed."""
    found = []
    if run["verdict"] != "PASS" or run["errors"]:
        found.append(f"verdict BENCH {run['verdict']} with {run['errors']} errors")
    if int(run["checked"]) == 0:
        found.append("no TLP decision checked")
    for field, what in (("over", "TLPs over the bound"), ("held", "TLPs held for the next word"),
                        ("undecided", "TLP copies undecided"), ("unmatched", "decisions without a copy at the pins")):
        if int(run[field]):
            found.append(f"{run[field]} {what}")
    if run["partner_sent"] != run["fab_rx"] or run["fabric_sent"] != run["partner_rx"]:
        found.append("TLPs sent and delivered differ")
    return found


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode:
        sys.exit("FAIL ppm-skew: no git commit to name")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "design.json", "scripts"],
                             cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def thousands(value):
    return f"{int(value):,}"


def table(runs, command):
    first = runs[0]
    columns = [f"{int(run['ppm']):+,} ppm" for run in runs]
    rows = [
        ("partner clock", [f"{run['partner_ns']} ns" for run in runs]),
        ("run length, simulated", [f"{float(run['run_us']):.1f} us" for run in runs]),
        ("partner TLPs sent, delivered at fab_rx", [f"{thousands(run['partner_sent'])}, {thousands(run['fab_rx'])}"
                                                    for run in runs]),
        ("fabric TLPs sent, delivered at the partner", [f"{thousands(run['fabric_sent'])}, "
                                                        f"{thousands(run['partner_rx'])}" for run in runs]),
        ("bench errors, Naks, replays", [f"{run['errors']}, {int(run['naks_sent']) + int(run['naks_received'])}, "
                                         f"{run['replays']}" for run in runs]),
        (f"partner elastic buffer fill, bits of {first['capacity']} (target {first['target']})",
         [f"{run['fill_min']} to {run['fill_max']} over {run['buffer_us']} us" for run in runs]),
        ("partner margin to underflow, to overflow", [f"{run['fill_min']}, "
                                                      f"{int(run['capacity']) - int(run['fill_max'])} bits"
                                                      for run in runs]),
        ("partner SKP words removed, inserted", [f"{run['removed']}, {run['inserted']}" for run in runs]),
        (f"lane FIFO peak fill, lanes 0 to 7, rows of {first['depth']}", [" ".join(map(str, run["fills"]))
                                                                          for run in runs]),
        (f"lane pins to Ack/Nak decision, max and mean, core cycles (bound {first['bound']})",
         [f"{run['decision_max']}, {run['decision_mean']}" for run in runs]),
        ("TLPs checked, over the bound", [f"{thousands(run['checked'])}, {run['over']}" for run in runs]),
        (f"lane pins to Ack at pipe_tx_data, peak, core cycles (limit {first['ack_limit']})",
         [f"{run['ack_peak']} over {run['ack_count']} TLPs" for run in runs]),
        ("verdict", [f"BENCH {run['verdict']}" for run in runs]),
    ]
    lines = [
        ".. Generated by scripts/ppm_skew.py; do not edit.",
        "",
        "Skew runs",
        "=========",
        "",
        *textwrap.wrap(f"Written by ``scripts/ppm_skew.py`` from the logs of ``{command}`` at commit {commit()}. "
                       "Both runs carry 5 ns of lane-to-lane skew, and the bench is built with the checkers bound "
                       f"inside the design, as :doc:`verification` describes. A core cycle is {first['period_ns']} ns.",
                       width=100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 46 27 27",
        "",
        "   * - figure",
    ]
    lines += [f"     - {column}" for column in columns]
    for label, values in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in values]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs=2, help="the logs of the runs at +5,300 and -5,300 ppm")
    parser.add_argument("--out", default="doc/ppm_skew.rst")
    parser.add_argument("--command", default="make ppm-skew", help="the command that made the logs")
    arguments = parser.parse_args()

    runs = [read_log(Path(log)) for log in arguments.logs]
    if [int(run["ppm"]) for run in runs] != [5300, -5300]:
        sys.exit(f"FAIL ppm-skew: the logs are of {[run['ppm'] for run in runs]} ppm, expected 5300 and -5300")
    Path(arguments.out).write_text(table(runs, arguments.command))

    status = 0
    for run in runs:
        found = problems(run)
        print(f"{'FAIL' if found else 'PASS'} ppm-skew {int(run['ppm']):+} ppm: max {run['decision_max']} mean "
              f"{run['decision_mean']} core cycles over {run['checked']} TLPs"
              + (f"; {'; '.join(found)}" if found else ""))
        status |= bool(found)
    print(f"wrote {arguments.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
