#!/usr/bin/env python3
"""Short power report of an npe_slice database for the chip team, from the runs of make power, make shares and the sign-off command."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

RUNS = (("idle", "Idle"), ("load25", "25% load"), ("workload", "Full load"))
RUN_FIGURES = ("cell_mw", "logic_dynamic_mw", "logic_leakage_mw", "clock_dynamic_mw", "clock_leakage_mw",
               "sram_estimate_mw", "annotated_pct", "wires", "unannotated_drivers")
RATIOS = (("idle_power_ratio", "idle", "Idle against full load"),
          ("load25_power_ratio", "load25", "25% load against full load"))
RAILS = ("VDD", "VSS")


class SourceError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path, what):
    if not Path(path).is_file():
        raise SourceError(f"{what}: {path} is missing")
    text = Path(path).read_text(errors="replace")
    if not text.strip():
        raise SourceError(f"{what}: {path} is empty")
    return text.splitlines()


def one_match(lines, pattern, what, path):
    found = [match for match in map(re.compile(pattern).match, lines) if match]
    if len(found) != 1:
        raise SourceError(f"{what}: {len(found)} lines in {path} match /{pattern}/, exactly one expected")
    return found[0]


def summary_line(lines, path, what):
    match = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1].strip())
    if not match:
        raise SourceError(f"{what}: {path} does not end with its 'N passed, M failed' line, so the run did not finish")
    return int(match[1]), int(match[2])


def same_database(what, path, seen, database, database_sha):
    if seen != database_sha:
        raise SourceError(f"{what}: {path} was made from a database with sha256 {seen}, "
                          f"not {database} ({database_sha})")


# make power

def read_power(path, database, database_sha):
    lines = read_text(path, "power")
    summary_line(lines, path, "power")
    design = one_match(lines, r"input design (\S+) sha256 ([0-9a-f]{64})$", "power", path)
    same_database("power", path, design[2], database, database_sha)
    spef = one_match(lines, r"input spef (\S+) sha256 ([0-9a-f]{64})$", "power", path)

    # Any FAIL other than a ratio's verdict means a run gave up.
    for line in lines:
        if line.startswith("FAIL ") and not re.match(r"FAIL (idle|load25)_power_ratio: ", line):
            raise SourceError(f"power: {path} has '{line}'")

    figures = {}
    for run, _ in RUNS:
        for name in RUN_FIGURES:
            match = one_match(lines, rf"  {run}_{name} (.+)$", "power", path)
            value = match[1].strip()
            if name == "wires":
                if value != "SPEF":
                    raise SourceError(f"power: the {run} run took its wires from {value}, not the extracted SPEF")
                figures[run, name] = value
                continue
            try:
                figures[run, name] = float(value)
            except ValueError:
                raise SourceError(f"power: {run}_{name} in {path} reads '{value}', not a number") from None
        if figures[run, "unannotated_drivers"] != 0:
            raise SourceError(f"power: {figures[run, 'unannotated_drivers']:.0f} drivers of the {run} run have no "
                              f"parasitics in {spef[1]}, so the SPEF is not this netlist's")
        parts = sum(figures[run, name] for name in RUN_FIGURES[1:5])
        if abs(parts - figures[run, "cell_mw"]) > 0.002:
            raise SourceError(f"power: the {run} run's parts add up to {parts:.4f} mW, "
                              f"not its {figures[run, 'cell_mw']:.4f} mW of standard cells")
        if figures[run, "annotated_pct"] < 95.0:
            raise SourceError(f"power: the {run} run annotated {figures[run, 'annotated_pct']}% of the pins")

    ratios = {}
    for key, run, _ in RATIOS:
        match = one_match(lines, rf"(PASS|FAIL|OPEN) {key}: standard cells ([\d.]+) mW against ([\d.]+) mW at full load, "
                                 rf"([\d.]+)% \(at most ([\d.]+)%\)", "power", path)
        status, part, full, ratio, limit = match[1], float(match[2]), float(match[3]), float(match[4]), float(match[5])
        if part != figures[run, "cell_mw"] or full != figures["workload", "cell_mw"]:
            raise SourceError(f"power: the {key} line in {path} does not use the runs' own figures")
        if abs(100.0 * part / full - ratio) > 0.006:
            raise SourceError(f"power: {key} reads {ratio}% in {path}, but {part} / {full} mW is "
                              f"{100.0 * part / full:.2f}%")
        met = ratio <= limit
        if met != (status == "PASS"):
            raise SourceError(f"power: {key} is {status} in {path} at {ratio}% against at most {limit}%")
        ratios[key] = (ratio, limit, status)

    return {"path": path, "design": design[1], "spef": spef[1], "spef_sha": spef[2], "figures": figures,
            "ratios": ratios}


# make shares

def read_shares(path, database, database_sha):
    lines = read_text(path, "shares")
    summary_line(lines, path, "shares")
    match = one_match(lines, r"input database (\S+) sha256 ([0-9a-f]{64})$", "shares", path)
    same_database("shares", path, match[2], database, database_sha)

    shares = {}
    patterns = {
        "gated_flops": r"(PASS|FAIL|OPEN) gated_flops: (\d+) of (\d+) flops behind clock gates \(([\d.]+)%, at least ([\d.]+)%\)$",
        "slvt_share": r"(PASS|FAIL|OPEN) slvt_share: (\d+) of (\d+) standard cells are SLVT \(([\d.]+)%, at most ([\d.]+)%"
                      r"(?:; [\d.]+% with the \d+ spare cells and ties)?\)$",
    }
    for key, pattern in patterns.items():
        found = one_match(lines, pattern, "shares", path)
        count, total, share, limit = int(found[2]), int(found[3]), float(found[4]), float(found[5])
        if total == 0 or abs(100.0 * count / total - share) > 0.006:
            raise SourceError(f"shares: {key} reads {share}% in {path}, but {count} of {total} is not that")
        met = share >= limit if key == "gated_flops" else share <= limit
        if met != (found[1] == "PASS"):
            raise SourceError(f"shares: {key} is {found[1]} in {path} at {share}% against its limit of {limit}%")
        shares[key] = (count, total, share, limit, found[1])
    return {"path": path, "database": match[1], "shares": shares}


# sign-off report

def read_signoff(path, database, database_sha):
    if not Path(path).is_file():
        raise SourceError(f"sign-off: {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
        inputs = report["inputs"]
        ir = report["checks"]["ir"]
        verdict = report["verdict"]
        version = report["version"]
    except (ValueError, KeyError, TypeError) as error:
        raise SourceError(f"sign-off: {path} cannot be read as a sign-off report ({error!r})") from None

    read_as = sorted(name for name, digest in inputs.items() if digest == database_sha)
    if not read_as:
        databases = ", ".join(f"{name} {digest}" for name, digest in inputs.items() if name.endswith(".odb"))
        raise SourceError(f"sign-off: {path} read no file with the sha256 of {database} ({database_sha}); "
                          f"its databases: {databases or 'none'}")

    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item.get("text", ""))
        if not match:
            raise SourceError(f"sign-off: the IR drop of {rail} in {path} reads '{item.get('text')}'")
        drop, limit, millivolts = float(match[1]), float(match[2]), float(match[3])
        if (drop <= limit) != (item.get("status") == "pass"):
            raise SourceError(f"sign-off: the IR drop of {rail} is '{item.get('status')}' at {drop}% against {limit}%")
        rails[rail] = (drop, limit, millivolts, match[4], match[5], match[6], item["status"])
    missing = [rail for rail in RAILS if rail not in rails]
    if missing:
        raise SourceError(f"sign-off: {path} has no IR drop for {', '.join(missing)}")

    return {"path": path, "read_as": read_as, "verdict": verdict, "version": version, "rails": rails,
            "ir_status": ir.get("status"), "ir_notes": ir.get("notes", [])}


# commit

def commit_of(given):
    if given:
        return given, "given on the command line"
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SourceError(f"commit: git failed ({error}); give --commit") from None
    how = "the checkout's HEAD when this report was generated"
    if changed:
        how += f", with local changes to {len(changed)} tracked file{'s' if len(changed) > 1 else ''}"
    return head, how


# report

def paragraph(text):
    return textwrap.wrap(text, 115, break_on_hyphens=False) + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def verdict_word(status):
    return {"PASS": "met", "pass": "met", "OPEN": "missed, listed as open", "FAIL": "missed"}.get(status, status)


def write_report(database, database_sha, commit, commit_how, power, shares, signoff):
    figures = power["figures"]
    short = database_sha[:16]
    out = ["npe_slice power report", "======================", ""]
    out += paragraph(f"Generated by ``scripts/power_report.py``. Every figure below comes from the database "
                     f"``{database}`` (sha256 ``{database_sha}``) at commit ``{commit}``, which is {commit_how}. "
                     "Each source names that database by its hash, and the generator refuses a source that names "
                     "another.")

    out += ["Sources", "-------", ""]
    out += table(["Run", "Log or report", "Database it read"], [
        ["``make power``", f"``{power['path']}``", f"``{power['design']}``, sha256 {short}..."],
        ["``make shares``", f"``{shares['path']}``", f"``{shares['database']}``, sha256 {short}..."],
        [f"``signoff run`` {signoff['version']}, SIGNOFF {signoff['verdict']}", f"``{signoff['path']}``",
         ", ".join(f"``{name}``" for name in signoff["read_as"]) + f", sha256 {short}..."],
    ])
    out += paragraph(f"The power runs read the extracted parasitics ``{power['spef']}`` "
                     f"(sha256 {power['spef_sha'][:16]}...), which annotate every driver of the database's netlist.")

    out += ["Standard-cell power at TT", "-------------------------", ""]
    out += paragraph("The activity comes from the testbench's idle, 25%-load and sustained full-load runs on the "
                     "final netlist, without cell delays, so glitch power is left out. The clock network is the clock "
                     "buffers, inverters and clock gates. The flops' own clock pins count as logic. All figures are "
                     "in mW.")
    rows = []
    for run, title in RUNS:
        rows.append([title] + [f"{figures[run, name]:.3f}" for name in RUN_FIGURES[1:6]] +
                    [f"{figures[run, 'cell_mw']:.3f}"])
    out += table(["Run", "Logic dynamic", "Logic leakage", "Clock dynamic", "Clock leakage", "SRAMs (estimate)",
                  "Standard cells"], rows)
    out += paragraph("The SRAM column is an estimate, because the four macros (three ``fakeram_256x128`` table "
                     "banks and the ``fakeram7_64x256`` queue) have abstract views at the typical corner only. It "
                     "stays out of the standard-cell figures and the ratios.")

    out += ["Ratios and shares", "-----------------", ""]
    rows = []
    for key, run, title in RATIOS:
        ratio, limit, status = power["ratios"][key]
        rows.append([title, f"{ratio:.2f}%", f"at most {limit:g}%", verdict_word(status)])
    count, total, share, limit, status = shares["shares"]["gated_flops"]
    rows.append(["Flops behind clock gates", f"{share:.2f}% ({count:,} of {total:,})", f"at least {limit:g}%",
                 verdict_word(status)])
    count, total, share, limit, status = shares["shares"]["slvt_share"]
    rows.append(["SLVT standard cells", f"{share:.2f}% ({count:,} of {total:,})", f"at most {limit:g}%",
                 verdict_word(status)])
    out += table(["Figure", "Measured", "Limit", "Result"], rows)

    out += ["Static IR drop", "--------------", ""]
    rows = []
    for rail in sorted(signoff["rails"]):
        drop, limit, millivolts, instance, x, y, status = signoff["rails"][rail]
        rows.append([rail, f"{drop:.2f}% ({millivolts:.2f} mV)", f"at most {limit:g}%",
                     f"``{instance}`` at ({x}, {y}) um", verdict_word(status)])
    out += table(["Rail", "Worst drop", "Limit", "Where", "Result"], rows)
    out += paragraph("The drops are estimates, because the analysis takes the SRAM power from the specification "
                     "(1.5 mW per table bank, 0.8 mW for the queue) rather than from a model. The limit is the whole "
                     "budget of each rail, which the chip grid and the slice share. The sign-off command notes:")
    out += [f"* {note}" for note in signoff["ir_notes"]] + [""]
    return "\n".join(out)


def generate(arguments):
    database = arguments.database
    if not Path(database).is_file():
        raise SourceError(f"database: {database} is missing")
    database_sha = sha256(database)
    power = read_power(arguments.power_log, database, database_sha)
    shares = read_shares(arguments.shares_log, database, database_sha)
    signoff = read_signoff(arguments.signoff_report, database, database_sha)
    commit, commit_how = commit_of(arguments.commit)
    return write_report(database, database_sha, commit, commit_how, power, shares, signoff)


# self-test
# Each case damages a copy of one source. The undamaged copies must give a report, and every damaged one must
# make the generator fail.

def edit_lines(source, target, edit):
    Path(target).write_text("\n".join(edit(Path(source).read_text().splitlines())) + "\n")


def edit_json(source, target, edit):
    report = json.loads(Path(source).read_text())
    edit(report)
    Path(target).write_text(json.dumps(report))


def older_layout(lines):
    return [re.sub(r"sha256 [0-9a-f]{64}$", "sha256 " + "0" * 64, line) if line.startswith("input design") else line
            for line in lines]


def other_database(report):
    for name in report["inputs"]:
        if name.endswith("6_final.odb"):
            report["inputs"][name] = "f" * 64


def unreadable_drop(report):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VSS":
            item["text"] = "n/a"


def self_test(arguments):
    cases = [
        ("power log of an older layout", "power_log", edit_lines, older_layout),
        ("power log without one clock figure", "power_log", edit_lines,
         lambda lines: [line for line in lines if not line.startswith("  load25_clock_dynamic_mw")]),
        ("power log cut short", "power_log", edit_lines, lambda lines: lines[:-1]),
        ("shares log without its database hash", "shares_log", edit_lines,
         lambda lines: [line for line in lines if not line.startswith("input database")]),
        ("shares log with a share that disagrees with its counts", "shares_log", edit_lines,
         lambda lines: [re.sub(r"\(([\d.]+)%, at least", "(99.99%, at least", line) for line in lines]),
        ("sign-off report of another database", "signoff_report", edit_json, other_database),
        ("sign-off report with an unreadable VSS drop", "signoff_report", edit_json, unreadable_drop),
        ("sign-off report missing", "signoff_report", None, None),
    ]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        # Without a report from the sources as they are, a refused damage proves nothing.
        try:
            generate(arguments)
            print("PASS undamaged sources: report generated")
            passed += 1
        except SourceError as error:
            print(f"FAIL undamaged sources: {error}")
            print("0 passed, 1 failed")
            return 1
        for index, (title, source, edit, damage) in enumerate(cases):
            damaged = argparse.Namespace(**vars(arguments))
            target = os.path.join(folder, f"case{index}")
            if edit:
                edit(getattr(arguments, source), target, damage)
            setattr(damaged, source, target)
            try:
                generate(damaged)
                print(f"FAIL {title}: a report was generated")
                failed += 1
            except SourceError as error:
                print(f"PASS {title}: refused ({error})")
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default="build/flow/6_final.odb")
    parser.add_argument("--power-log", default="build/power/logs/power.log")
    parser.add_argument("--shares-log", default="build/power/logs/shares.log")
    parser.add_argument("--signoff-report", default="build/signoff-full/npe_slice/report.json")
    parser.add_argument("--commit", help="commit of the database (default: HEAD at generation)")
    parser.add_argument("--output", help="report file (default: standard output)")
    parser.add_argument("--self-test", action="store_true", help="damaged copies of the sources must be refused")
    arguments = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)

    if arguments.self_test:
        return self_test(arguments)

    # A refused report also removes the last one, so that no report of an older layout stays behind.
    try:
        report = generate(arguments)
    except SourceError as error:
        if arguments.output and Path(arguments.output).exists():
            Path(arguments.output).unlink()
        print(f"FAIL power report: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        Path(arguments.output + ".new").write_text(report)
        os.replace(arguments.output + ".new", arguments.output)
        print(f"PASS power report: {arguments.output}")
    else:
        print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
