#!/usr/bin/env python3
"""Planted-fault draw and check."""

import argparse
import concurrent.futures
import csv
import difflib
import io
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.csv"
CAUGHT = ROOT / "tests" / "faults_caught.csv"
WORK = ROOT / os.environ.get("FAULTS_BUILD", "build/faults")
# Keep these out of the checks' environment, because an absolute build folder there would be shared by every copy
SHARED_BUILDS = ("TB_BUILD", "COSIM_BUILD", "GENERATED_BUILD")
COLUMNS = ["id", "seed", "group", "file", "number", "line", "operator", "occurrence",
           "target", "replacement", "status", "note"]
HEADER = [
    "# Planted faults, drawn by scripts/faults.py draw and checked by scripts/faults.py check.",
    "# Rows are only added. A row leaves only if it does not build or its logic is deleted.",
    "# An equivalent fault keeps its row with status equivalent and the reason in the note.",
]
RTL_LISTS = ["rtl/core/files.f", "rtl/core/silicon.f", "rtl/fpga/files.f"]
CONSTRAINTS = ["constraints/awg.lpf"]
FLOW = ["Makefile"]
IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "SSTL18_I", "LVDS"]
SIMILARITY = 0.75
WHOLE_LINE = ("delete_statement", "remove_frequency")

# Checks run on every copy, with the command that runs them in the copy
CHECKS = {
    "flow-settings": ["python3", "scripts/check_flow.py"],
    "lpf": ["python3", "scripts/check_lpf.py", "--lpf", "constraints/awg.lpf"],
    "generated": ["python3", "scripts/check_generated.py"],
    "lint-silicon": ["make", "-s", "lint-silicon"],
    "lint-fpga": ["make", "-s", "lint-fpga"],
}
# The top-level testbench is the catcher of logic faults, so the unit benches
# are not run here. It stops at the first failing case of a planted copy.
LAST_CHECKS = {
    "tb-short": ["bash", "tb/run.sh", "--stop-at-failure"],
}
CHECK_TIMEOUT = 900

# The short run exits with this status when its only failures are cases that reached the wall-clock limit
UNDECIDED_EXIT = 3
SHORT_SUMMARY = re.compile(r"^\d+ passed, \d+ failed$", re.M)
SHORT_STOP = re.compile(r"^stop: (\w+) failed", re.M)


# Operators

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line):
    sites = []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        start = match.end() - 1
        end = balanced(line, start)
        if end is not None:
            condition = line[start:end + 1]
            sites.append((start, condition, f"(!{condition})"))
    return sites


def swap_comparison(line):
    if not re.search(r"\b(if|while|assign)\b|\?", line):
        return []
    sites = []
    pattern = r"([\w\.\[\]:']+)\s*(<=|>=|<|>)\s*([\w\.\[\]:']+)"
    for match in re.finditer(pattern, line):
        left, operator, right = match.groups()
        if operator == "<=" and not re.search(r"\b(if|while)\b|\?", line[:match.start()]):
            continue
        sites.append((match.start(), match.group(0), f"{right} {operator} {left}"))
    return sites


def constant_by_one(line):
    sites = []
    for match in re.finditer(r"\b(\d+)'([bdh])([0-9a-fA-F_]+)\b|(?<![\w'\.$])(\d+)(?![\w'\.])", line):
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            new = value + 1 if value + 1 < (1 << width) else value - 1
            text = {"b": format(new, f"0{len(digits)}b"), "d": str(new),
                    "h": format(new, f"0{len(digits)}x")}[base]
            sites.append((match.start(), match.group(0), f"{width}'{base}{text}"))
        else:
            value = int(match.group(4))
            sites.append((match.start(), match.group(0), str(value + 1)))
    for match in re.finditer(r"\b([A-Z]\w*)'\(", line):
        sites.append((match.start(), match.group(0), f"({match.group(1)}-1)'("))
    return sorted(sites)


def compare_constant_by_one(line):
    """Move a constant that is an operand of a comparison up by one, keeping its width."""
    sites = []
    constant = r"\d+'[bdh][0-9a-fA-F_]+|\d+"
    for match in re.finditer(rf"(?<![<>])(==|!=|<=|>=|<|>)\s*({constant})\b(?!\s*[:\]])|\b({constant})\s*(==|!=|<=|>=|<|>)(?![=<>])", line):
        text = match.group(2) or match.group(3)
        start = match.start(2) if match.group(2) else match.start(3)
        operator = match.group(1) or match.group(4)
        inside = line[:match.start()].count("(") > line[:match.start()].count(")")
        if operator == "<=" and not inside:
            continue
        for site in constant_by_one(text):
            if site[1] == text:
                sites.append((start, text, site[2]))
    return sites


def delete_statement(line):
    # Skip the attribute of a declaration, so that the declaration is never deleted
    code = re.sub(r"^\(\*.*?\*\)\s*", "", line.strip())
    if not code.endswith(";") or re.match(r"(localparam|parameter|logic|input|output|wire|reg|int|typedef|package|module|import)\b", code):
        return []
    if "=" not in code and not code.startswith(("LOCATE", "IOBUF")):
        return []
    if code.startswith(("FREQUENCY", "if", "else", "end")):
        return []
    return [(0, line.strip(), "")]


def swap_logic_operator(line):
    if not re.search(r"=|\bif\b|\?", line) or line.strip().startswith("//"):
        return []
    sites = []
    for match in re.finditer(r"&&|\|\||(?<![&|])[&|](?![&|=])", line):
        swapped = {"&&": "||", "||": "&&", "&": "|", "|": "&"}[match.group(0)]
        if line[max(0, match.start() - 1)] in "(~{ " and line[match.end():match.end() + 1] == "(":
            continue
        sites.append((match.start(), match.group(0), swapped))
    return sites


def swap_arms(line):
    """Swap the two arms of a conditional expression whose arms are plain operands."""
    sites = []
    operand = r"[\w\.\[\]:'{}]+"
    for match in re.finditer(rf"\?\s*({operand})\s*:\s*({operand})", line):
        first, second = match.groups()
        if first != second:
            sites.append((match.start(), match.group(0), f"? {second} : {first}"))
    return sites


def change_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_TYPES:
        return []
    new = IO_TYPES[(IO_TYPES.index(match.group(1)) + 1) % len(IO_TYPES)]
    return [(match.start(), match.group(0), f"IO_TYPE={new}")]


def change_frequency(line):
    match = re.search(r"^(FREQUENCY\s+(PORT|NET)\s+\S+\s+)([\d.]+)", line.strip())
    if not match:
        return []
    value = float(match.group(3))
    new = f"{value + 1:g}"
    return [(0, match.group(0), match.group(1) + new)]


def remove_frequency(line):
    code = line.strip()
    return [(0, code, "")] if code.startswith("FREQUENCY") else []


def drop_option(line):
    sites = []
    for match in re.finditer(r"(?<=\s)(--?[a-z][\w-]*)(\s+(?!-)[^\s;']+)?", line):
        option = match.group(1)
        if option in ("--json", "--log", "-l", "-p", "-q", "--write", "--report", "--textcfg", "-json", "-o"):
            continue
        if option == "-f":
            continue
        sites.append((match.start(), match.group(0), ""))
    return sites


OPERATORS = {
    "rtl": {
        "invert_condition": invert_condition,
        "swap_comparison": swap_comparison,
        "constant_by_one": constant_by_one,
        "delete_statement": delete_statement,
        "swap_logic_operator": swap_logic_operator,
        "swap_arms": swap_arms,
        "compare_constant_by_one": compare_constant_by_one,
    },
    "constraints": {
        "change_io_type": change_io_type,
        "change_frequency": change_frequency,
        "remove_frequency": remove_frequency,
        "delete_statement": delete_statement,
    },
    "flow": {
        "drop_option": drop_option,
        "constant_by_one": constant_by_one,
    },
}


def apply(line, operator, occurrence, target):
    """Apply an operator to a line, at the given occurrence of its target."""
    group = next(group for group in OPERATORS.values() if operator in group)
    every = group[operator](line)
    sites = [site for site in every if site[1] == target]
    if operator in WHOLE_LINE or not sites:
        sites = every
    if not sites:
        return None
    start, old, new = sites[min(occurrence, len(sites) - 1)]
    if new == "" and old == line.strip():
        return None if operator not in ("delete_statement", "remove_frequency") else ""
    index = line.index(old, start)
    return line[:index] + new + line[index + len(old):]


# Sources

def rtl_files(root):
    names = []
    for file_list in RTL_LISTS:
        path = root / file_list
        if path.is_file():
            for line in path.read_text().splitlines():
                name = line.split("//")[0].strip()
                if name and (root / name).is_file():
                    names.append(name)
    return names


def source_files(root, group):
    if group == "rtl":
        return rtl_files(root)
    names = CONSTRAINTS if group == "constraints" else FLOW
    return [name for name in names if (root / name).is_file()]


def candidate_line(group, text):
    code = text.strip()
    if not code or code.startswith(("//", "#")):
        return False
    if group == "flow":
        return bool(re.match(r"(yosys|nextpnr-ecp5|ecppack)\s|(DEVICE|PACK_FLAGS|PNR_FLAGS|SYNTH_SCRIPT|LPF) :?=|\s*synth_ecp5", code))
    return True


def candidates(root, group, files=None, operators=None):
    found = []
    for name in source_files(root, group):
        if files and not any(pathlib.PurePath(name).match(pattern) for pattern in files):
            continue
        for number, text in enumerate((root / name).read_text().splitlines(), 1):
            if not candidate_line(group, text):
                continue
            for operator, function in OPERATORS[group].items():
                if operators and operator not in operators:
                    continue
                sites = function(text)
                for index, site in enumerate(sites):
                    occurrence = [other[1] for other in sites[:index]].count(site[1])
                    found.append((name, number, text, operator, occurrence, site))
    return found


# Table

def read_rows(path):
    """Rows of a CSV table whose comment lines begin with #, none when it does not exist"""
    if not path.is_file():
        return []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(io.StringIO("\n".join(lines))))


def read_table():
    return read_rows(TABLE)


def write_table(rows, note=None):
    comments = HEADER
    if TABLE.is_file():
        comments = [line for line in TABLE.read_text().splitlines() if line.startswith("#")]
    if note:
        comments = comments + [f"# {note}"]
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    TABLE.write_text("\n".join(comments) + "\n" + buffer.getvalue())


def remove(arguments):
    rows = read_table()
    row = next((row for row in rows if row["id"] == arguments.id), None)
    if row is None:
        sys.exit(f"remove: no fault {arguments.id}")
    rows.remove(row)
    note = (f"Fault {row['id']} ({row['operator']} on '{row['line']}' in {row['file']}) removed: "
            f"{arguments.reason}")
    write_table(rows, note)
    print(f"remove: {note}")


def changed_lines(revision):
    """Return the (file, line number) pairs that were added or rewritten since revision."""
    result = subprocess.run(["git", "diff", "-U0", "--no-color", revision, "--"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"draw: git diff against {revision} failed: {result.stderr.strip()}")
    changed = set()
    name = None
    for line in result.stdout.splitlines():
        if line.startswith("+++ "):
            name = line[6:] if line.startswith("+++ b/") else None
        elif line.startswith("@@") and name:
            match = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
            if not match:
                sys.exit(f"draw: cannot parse the diff hunk header {line!r}")
            first, count = int(match.group(1)), int(match.group(2) or 1)
            changed.update((name, number) for number in range(first, first + count))
    return changed


def draw(arguments):
    rows = read_table()
    taken = {(row["file"], row["line"].strip()) for row in rows}
    generator = random.Random(arguments.seed)
    removed = [int(number) for number in re.findall(r"^# Fault (\d+) ", TABLE.read_text() if TABLE.is_file() else "", re.M)]
    next_id = max([int(row["id"]) for row in rows] + removed, default=0) + 1
    for group, count in [("rtl", arguments.rtl), ("constraints", arguments.constraints), ("flow", arguments.flow)]:
        files = arguments.files.split(",") if arguments.files else None
        operators = arguments.operators.split(",") if arguments.operators else None
        pool = [item for item in candidates(ROOT, group, files, operators)
                if (item[0], item[2].strip()) not in taken]
        if arguments.changed_since:
            changed = changed_lines(arguments.changed_since)
            pool = [item for item in pool if (item[0], item[1]) in changed]
        lines = sorted({(item[0], item[1]) for item in pool})
        print(f"draw: {group}, {len(lines)} candidate lines in {len(source_files(ROOT, group))} files")
        for _ in range(count):
            if not lines:
                sys.exit(f"draw: no {group} line left to draw")

            # Draw a line, then an operator, then a site on the line
            name, number = generator.choice(lines)
            lines.remove((name, number))
            options = [item for item in pool if item[0] == name and item[1] == number]
            operator = generator.choice(sorted({item[3] for item in options}))
            site = generator.choice([item for item in options if item[3] == operator])
            _, _, text, _, occurrence, (_, target, replacement) = site
            row = {
                "id": str(next_id), "seed": str(arguments.seed), "group": group, "file": name,
                "number": str(number), "line": text.strip(), "operator": operator,
                "occurrence": str(occurrence), "target": target, "replacement": replacement,
                "status": "active", "note": "",
            }
            rows.append(row)
            print(f"draw: fault {next_id} {name}:{number} {operator}: {target!r} -> {replacement!r}")
            next_id += 1
    write_table(rows)
    print(f"draw: {len(rows)} rows in {TABLE.relative_to(ROOT)}")


# Check

def locate(root, row):
    """Find the fault's line again, following it if it was moved or rewritten."""
    anchor = row["line"]
    hint = int(row["number"])
    found = []
    files = [row["file"]] + [name for name in source_files(root, row["group"]) if name != row["file"]]
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        for number, text in enumerate(path.read_text().splitlines(), 1):
            ratio = difflib.SequenceMatcher(None, text.strip(), anchor).ratio()
            if ratio >= SIMILARITY:
                keeps_target = row["operator"] in WHOLE_LINE or row["target"] in text
                found.append((name != row["file"], not keeps_target, -ratio, abs(number - hint), name, number))
    if not found:
        return follow_target(root, row, files)
    moved, _, ratio, _, name, number = min(found)
    if ratio == -1.0 and not moved:
        return name, number, "exact"
    return name, number, f"followed, similarity {-ratio:.2f}"


def follow_target(root, row, files):
    """Follow a rewritten line by its target, if exactly one line of a file still holds it."""
    if row["operator"] in WHOLE_LINE:
        return None, None, "anchor not found"
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        hits = [number for number, text in enumerate(path.read_text().splitlines(), 1)
                if row["target"] in text and candidate_line(row["group"], text)
                and any(site[1] == row["target"] for site in OPERATORS[row["group"]][row["operator"]](text))]
        if len(hits) == 1:
            return name, hits[0], "followed by its target"
        if len(hits) > 1:
            return None, None, f"anchor not found and its target is on {len(hits)} lines of {name}"
    return None, None, "anchor not found"


def follow(arguments):
    rows = read_table()
    changed = 0
    for row in rows:
        name, number, how = locate(ROOT, row)
        if name is None:
            print(f"follow: fault {row['id']}: {how}")
            continue
        text = (ROOT / name).read_text().splitlines()[number - 1].strip()
        if (name, str(number), text) != (row["file"], row["number"], row["line"]):
            print(f"follow: fault {row['id']} {how}: {row['file']}:{row['number']} -> {name}:{number} '{text}'")
            row.update(file=name, number=str(number), line=text)
            changed += 1
    write_table(rows)
    print(f"follow: {changed} anchors updated")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, symlinks=True,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))


def verdict(name, returncode, output):
    """Return True for a pass, False for a catch and None for a check that could not decide"""
    if returncode == 0:
        return True
    if name == "tb-short" and (returncode == UNDECIDED_EXIT or not SHORT_SUMMARY.search(output)):
        return None
    return False


def run_checks(copy, names, stop_at_catch=False, options=None):
    results = {}
    environment = {key: value for key, value in os.environ.items() if key not in SHARED_BUILDS}
    for name in names:
        if stop_at_catch and any(not passed for passed, _ in results.values()):
            break
        start = time.time()
        try:
            result = subprocess.run(CHECKS[name] + (options or {}).get(name, []), cwd=copy, capture_output=True,
                                    text=True, timeout=CHECK_TIMEOUT, env=environment)
            output = result.stdout + result.stderr
            passed = verdict(name, result.returncode, output)
        except subprocess.TimeoutExpired:
            # Record a time-out as undecided, which is neither a pass nor a catch
            passed = None
            output = f"timed out after {CHECK_TIMEOUT} s"
        (copy / "build").mkdir(exist_ok=True)
        (copy / "build" / f"check_{name.replace(' ', '_')}.log").write_text(output)
        results[name] = (passed, time.time() - start)
    return results


def elaboration_errors(copy):
    """Elaborate every module of both file sets, warnings aside, and return the errors."""
    errors = set()
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    for lists in (["-f", "rtl/core/files.f", "-f", "rtl/core/silicon.f"],
                  ["scripts/lint_primitives.vlt", f"{cells}/lattice/cells_bb_ecp5.v",
                   "-f", "rtl/core/files.f", "-f", "rtl/fpga/files.f"]):
        result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-MULTITOP", "-Wno-lint",
                                 "-Wno-style"] + lists, cwd=copy, capture_output=True, text=True)
        errors |= {line for line in result.stderr.splitlines()
                   if line.startswith("%Error") and "Exiting due to" not in line}
    return errors


def read_caught():
    """Return the check and the short-run case that last caught each fault, by fault id"""
    return {row["id"]: (row["check"], row["case"]) for row in read_rows(CAUGHT)}


def write_caught(path, caught):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["id", "check", "case"])
    for fault in sorted(caught, key=int):
        writer.writerow([fault, *caught[fault]])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("# Generated by scripts/faults.py check --record from the check, and the short-run case, that last caught\n"
                    "# each planted fault. The fault check runs that check first, and that case before the other cases.\n"
                    + buffer.getvalue())


def check_row(row, baseline, baseline_errors, last=None):
    copy = WORK / f"fault{row['id']}"
    copy_tree(copy)
    name, number, how = locate(copy, row)
    label = f"fault {row['id']} ({row['operator']} in {row['file']})"
    if name is None:
        return False, f"FAIL {label}: {how}, the row needs its line found again or a written removal", None
    path = copy / name
    lines = path.read_text().splitlines(keepends=True)
    text = lines[number - 1].rstrip("\n")
    mutated = apply(text, row["operator"], int(row["occurrence"]), row["target"])
    if mutated is None:
        return False, f"FAIL {label}: the operator no longer applies to {name}:{number}", None
    if mutated == "" and row["operator"] in ("delete_statement", "remove_frequency"):
        lines[number - 1] = ""
    else:
        lines[number - 1] = mutated + "\n"
    path.write_text("".join(lines))
    where = f"{name}:{number}, {how}"

    if row["group"] == "rtl" and elaboration_errors(copy) - baseline_errors:
        return False, f"FAIL {label} at {where}: the mutated design does not build, remove the row and draw another", None

    usable = [check for check, (passed, _) in baseline.items() if passed]

    # Run the check that last caught the fault first, then the cheap checks, and stop at the first catch
    last_check, last_case = last or ("", "")
    if last_check in usable:
        usable.remove(last_check)
        usable.insert(0, last_check)
    options = {"tb-short": ["--first", last_case]} if last_check == "tb-short" and last_case else {}
    results = run_checks(copy, usable, stop_at_catch=True, options=options)
    catchers = [check for check, (passed, _) in results.items() if passed is False]
    undecided = [check for check, (passed, _) in results.items() if passed is None]
    unusable = [check for check, (passed, _) in baseline.items() if not passed]
    if undecided:
        return False, (f"FAIL {label} at {where}: {', '.join(undecided)} could not decide (a time-out or no "
                       f"verdict), so the fault is neither caught nor missed"), None
    if catchers:
        found = (catchers[0], "")
        if catchers[0] == "tb-short":
            stop = SHORT_STOP.search((copy / "build" / "check_tb-short.log").read_text())
            found = ("tb-short", stop.group(1) if stop else "")
        case = f" ({found[1]})" if found[1] else ""
        missed = f", which the recorded {f'{last_check} {last_case}'.strip()} did not" if last and found != last else ""
        return True, f"PASS {label} at {where}: caught by {catchers[0]}{case}{missed}", found
    reason = f"checks that fail on the clean copy and cannot catch it: {', '.join(unusable)}" if unusable else ""
    return False, f"FAIL {label} at {where}: not caught by {', '.join(usable) or 'any check'}. {reason}", None


def timed(function, *arguments):
    start = time.time()
    return function(*arguments), time.time() - start


def check(arguments):
    rows = read_table()
    if not rows:
        print("faults: FAIL no fault table")
        print("checks: 0 passed, 1 failed")
        return 1
    if arguments.rows:
        rows = [row for row in rows if row["id"] in arguments.rows.split(",")]
    active = [row for row in rows if row["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            print(f"faults: skip fault {row['id']}, {row['status']}: {row['note']}")

    # Run every check once on an unmodified copy
    print(f"faults: baseline copy in {WORK.relative_to(ROOT) if WORK.is_relative_to(ROOT) else WORK}/base")
    base = WORK / "base"
    copy_tree(base)
    CHECKS.update(LAST_CHECKS)

    # Run the baseline checks side by side, since each builds in its own folder
    # A check that the caller has just seen pass on the same tree is not run again.
    given = [name for name in arguments.baseline_passed.split(",") if name]
    for name in given:
        if name not in CHECKS:
            print(f"faults: FAIL --baseline-passed names {name}, which is not a check")
            return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CHECKS)) as pool:
        futures = {name: pool.submit(run_checks, base, [name]) for name in CHECKS if name not in given}
        baseline = {name: futures[name].result()[name] if name in futures else (True, 0.0) for name in CHECKS}
    baseline_errors = elaboration_errors(base)
    for name, (passed, seconds) in baseline.items():
        state = ("passes" if passed else "FAILS, so it cannot catch a fault" if passed is False
                 else f"timed out after {CHECK_TIMEOUT} s, so it cannot catch a fault")
        source = ", as the caller ran it on the same tree" if name in given else f" ({seconds:.0f} s)"
        print(f"faults: baseline {name} {state}{source}")

    # Plant each fault in its own copy
    passed = failed = 0
    recorded = read_caught()
    caught_by = dict(recorded)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(timed, check_row, row, baseline, baseline_errors, recorded.get(row["id"])): row
                   for row in active}
        for future in concurrent.futures.as_completed(futures):
            (caught, message, found), seconds = future.result()
            print(f"faults: {message} ({seconds:.0f} s)", flush=True)
            passed += caught
            failed += not caught
            if found:
                caught_by[futures[future]["id"]] = found
    print(f"faults: {passed} of {len(active)} active faults caught")

    # Keep the catchers of this run, and record them in the tree when asked
    write_caught(WORK / CAUGHT.name, caught_by)
    changed = sorted((fault for fault in caught_by if caught_by[fault] != recorded.get(fault)), key=int)
    if arguments.record:
        write_caught(CAUGHT, caught_by)
        print(f"faults: catchers recorded in {CAUGHT.relative_to(ROOT)}")
    elif changed:
        print(f"faults: the catchers of faults {', '.join(changed)} are new or differ from {CAUGHT.relative_to(ROOT)}, "
              f"which scripts/faults.py check --record updates")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


def show(arguments):
    for row in read_table():
        if row["id"] in arguments.rows.split(","):
            name, number, how = locate(ROOT, row)
            if name is None:
                print(f"fault {row['id']}: {how}")
                continue
            text = (ROOT / name).read_text().splitlines()[number - 1]
            mutated = apply(text, row["operator"], int(row["occurrence"]), row["target"])
            print(f"fault {row['id']} {name}:{number} ({how}), {row['operator']}")
            print(f"  - {text.strip()}")
            print(f"  + {mutated.strip() if mutated else '(line deleted)'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    parser_draw = commands.add_parser("draw")
    parser_draw.add_argument("--seed", type=int, required=True)
    parser_draw.add_argument("--rtl", type=int, default=0)
    parser_draw.add_argument("--constraints", type=int, default=0)
    parser_draw.add_argument("--flow", type=int, default=0)
    parser_draw.add_argument("--files", default="", help="comma-separated path patterns the draw is limited to")
    parser_draw.add_argument("--operators", default="", help="comma-separated operators the draw is limited to")
    parser_draw.add_argument("--changed-since", default="",
                             help="limit the draw to lines added or rewritten since this git revision")
    parser_check = commands.add_parser("check")
    parser_check.add_argument("--rows", default="")
    parser_check.add_argument("--jobs", type=int, default=6)
    parser_check.add_argument("--baseline-passed", default="",
                              help="comma-separated checks that passed on this tree in the same run")
    parser_check.add_argument("--record", action="store_true",
                              help=f"write the checks and cases that caught each fault to {CAUGHT.relative_to(ROOT)}")
    parser_show = commands.add_parser("show")
    parser_show.add_argument("rows")
    commands.add_parser("follow")
    parser_remove = commands.add_parser("remove")
    parser_remove.add_argument("id")
    parser_remove.add_argument("--reason", required=True)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
    elif arguments.command == "check":
        sys.exit(check(arguments))
    elif arguments.command == "remove":
        remove(arguments)
    elif arguments.command == "follow":
        follow(arguments)
    else:
        show(arguments)


if __name__ == "__main__":
    main()
