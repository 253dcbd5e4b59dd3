#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ptf_model  # noqa: E402

EXP_LINE = re.compile(r"EXP (\d+) (\d+) ([0-9a-fA-F]{32})")
FINISH_LINE = re.compile(r"- \S+:\d+: Verilog \$finish")
IMPORT_LINE = re.compile(r"\bimport\s+(\w+)\s*::")
SOURCE_DIRECTORIES = [ROOT / "tb", ROOT / "rtl"]
SHOWN_DIFFERENCES = 3


def summary(passed, text):
    print(f"check_bench_model: {'PASS' if passed else 'FAIL'}, {text}")
    return 0 if passed else 1


# SOURCES AND BUILD

def sources(harness):
    # Packages are not found through -y, so each imported package file is listed ahead of its user.
    ordered = []

    def visit(path):
        for name in IMPORT_LINE.findall(path.read_text()):
            for directory in SOURCE_DIRECTORIES:
                candidate = directory / f"{name}.sv"
                if candidate.exists() and candidate not in ordered:
                    visit(candidate)
                    ordered.append(candidate)
                    break

    visit(harness)
    return ordered + [harness]


def build(verilator, harness, build_dir):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = [
        verilator, "--binary", "-j", "1", "-Wno-fatal",
        "--top-module", harness.stem,
        "-Mdir", str(build_dir),
        "+libext+.sv",
    ]
    for directory in SOURCE_DIRECTORIES:
        command += ["-y", str(directory)]
    command += [str(path) for path in sources(harness)]

    log = build_dir / "build.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        log.write_text("build timed out\n")
        return None
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = build_dir / f"V{harness.stem}"
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return binary


# ONE HARNESS RUN

def run(binary, config, subcarrier, frames, timeout):
    command = [
        str(binary), "+verilator+quiet",
        f"+pilot_period={config['pilot_period']}",
        f"+train_phase={config['train_phase']}",
        f"+train_length={config['train_length']}",
        f"+seed={config['seed']:x}",
        f"+subcarrier={subcarrier}",
        f"+frames={frames}",
    ]
    try:
        result = subprocess.run(command, cwd=binary.parent, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [], [f"timed out after {timeout} s"]

    words = []
    problems = []
    done = False
    for number, line in enumerate(result.stdout.splitlines(), 1):
        match = EXP_LINE.fullmatch(line)
        if match and not done:
            words.append((int(match[1]), int(match[2]), int(match[3], 16)))
        elif line == "DONE" and not done:
            done = True
        elif not FINISH_LINE.fullmatch(line):
            problems.append(f"line {number} not understood: {line[:100]!r}")
    for line in result.stderr.splitlines():
        problems.append(f"stderr: {line[:100]!r}")
    if not done:
        problems.append("no DONE")
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    return words, problems


def compare(words, config, subcarrier, frames):
    model = ptf_model.subcarrier_words(config, subcarrier, frames)
    expected = [(index // ptf_model.WORDS_PER_FRAME, index % ptf_model.WORDS_PER_FRAME, word) for index, word in enumerate(model)]

    differences = []
    if len(words) != len(expected):
        differences.append(f"{len(words)} words, model has {len(expected)}")
    for got, want in zip(words, expected):
        if got != want:
            differences.append(f"bench frame {got[0]} word {got[1]} {got[2]:032x}, model frame {want[0]} word {want[1]} {want[2]:032x}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the bench reference harness with model/ptf_model.py on every case.")
    parser.add_argument("--harness", type=pathlib.Path, default=ROOT / "tb" / "ref_model_tb.sv")
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--build-dir", type=pathlib.Path, default=ROOT / "build" / "bench_model")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each harness run")
    args = parser.parse_args()

    # TOOL, HARNESS AND CASES
    verilator = shutil.which("verilator")
    if verilator is None:
        return summary(False, "verilator not found")
    harness = args.harness.resolve()
    if not harness.exists():
        return summary(False, f"harness {harness} not found")
    case_paths = sorted(args.cases.glob("*.json"))
    if not case_paths:
        return summary(False, f"no cases in {args.cases}")

    # BUILD
    binary = build(verilator, harness, args.build_dir.resolve())
    if binary is None:
        return summary(False, f"build of {harness.name} failed, see {args.build_dir / 'build.log'}")

    # CASES
    runs = 0
    failed_runs = 0
    compared = 0
    stale = []
    for case_path in case_paths:
        case = ptf_model.load_case(case_path)

        # The committed expected words must still be those of the model.
        expected_path = case_path.with_suffix(".expected")
        committed = []
        if expected_path.exists():
            committed = [line for line in expected_path.read_text().splitlines() if not line.startswith("#")]
        if committed != ptf_model.case_lines(case):
            stale.append(expected_path.name)
            print(f"{case_path.stem}: {expected_path.name} is missing or differs from the model")

        for subcarrier, config in enumerate(case["subcarriers"]):
            runs += 1
            words, problems = run(binary, config, subcarrier, case["frames"], args.timeout)
            problems += compare(words, config, subcarrier, case["frames"])
            if problems:
                failed_runs += 1
                for problem in problems[:SHOWN_DIFFERENCES]:
                    print(f"{case_path.stem} subcarrier {subcarrier}: {problem}")
                if len(problems) > SHOWN_DIFFERENCES:
                    print(f"{case_path.stem} subcarrier {subcarrier}: {len(problems) - SHOWN_DIFFERENCES} more problems")
            else:
                compared += len(words)

    passed = failed_runs == 0 and not stale
    text = f"{len(case_paths)} cases, {runs} runs, {failed_runs} failed, {compared} words matched"
    if stale:
        text += f", {len(stale)} expected files out of date"
    return summary(passed, text)


if __name__ == "__main__":
    sys.exit(main())
