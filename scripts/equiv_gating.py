import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="commit whose rtl/ is the reference")
parser.add_argument("--working", default=".", help="folder with design.json and the RTL to prove")
parser.add_argument("--out", required=True)
parser.add_argument("--seq", type=int, default=1, help="time steps of equiv_simple and equiv_induct")
parser.add_argument("--timeout", type=float, default=3600, help="seconds for the whole check")
parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held low on both sides")
parser.add_argument("--unmatched", help="registers that the change adds or removes, one a line with its reason")
args = parser.parse_args()

start = time.monotonic()
deadline = start + args.timeout
scripts = os.path.dirname(os.path.abspath(__file__))
out = os.path.abspath(args.out)
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")


def stop(message):
    print(f"equiv-gating: {message}")
    print(f"equiv-gating: {time.monotonic() - start:.1f} s")
    print("EQUIV GATING FAIL")
    sys.exit(2)


def yosys(label, script, job, cwd):
    job_file = os.path.join(out, f"{label}.job.json")
    with open(job_file, "w") as channel:
        json.dump(job, channel, indent=1)
    log = os.path.join(out, f"{label}.log")
    output = os.path.join(out, f"{label}.out")
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        stop(f"no time left for {label} (limit {args.timeout:.0f} s)")
    with open(output, "w") as channel:
        try:
            run = subprocess.run(["yosys", "-q", "-l", log, "-y", os.path.join(scripts, script)], cwd=cwd,
                                 env=dict(os.environ, EQUIV_JOB=job_file), stdout=channel,
                                 stderr=subprocess.STDOUT, timeout=remaining)
        except subprocess.TimeoutExpired:
            stop(f"{label} timed out (limit {args.timeout:.0f} s for the check)")
        except OSError as error:
            stop(f"{label} could not start yosys: {error}")
    if run.returncode != 0:
        with open(output) as channel:
            tail = channel.read().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{label} failed with exit code {run.returncode}, see {log}")


# REFERENCE FILES
# The reference is taken from the history, so a shallow checkout without the
# commit fails here.
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
reference_root = os.path.join(out, "reference")


def git(*command):
    run = subprocess.run(["git", *command], capture_output=True, text=True)
    if run.returncode != 0:
        stop(f"git {' '.join(command)}: {run.stderr.strip()}")
    return run.stdout


verify = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.reference}^{{commit}}"],
                        capture_output=True, text=True)
if verify.returncode != 0:
    stop(f"no commit {args.reference} in this checkout, and the reference is read from the git history")
commit = verify.stdout.strip()
reference_design = json.loads(git("show", f"{commit}:design.json"))
for path in reference_design["files"]:
    target = os.path.join(reference_root, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as channel:
        channel.write(git("show", f"{commit}:{path}"))

working_root = os.path.abspath(args.working)
try:
    with open(os.path.join(working_root, "design.json")) as channel:
        working_design = json.load(channel)
except (OSError, ValueError) as error:
    stop(f"cannot read the working design.json: {error}")
for path in working_design["files"]:
    if not os.path.isfile(os.path.join(working_root, path)):
        stop(f"no file {path} in {working_root}")

# READING
# The gate module's body is black-boxed, but read_slang still resolves the kit
# cell inside it, so the standard cell Liberty is read too.
gate_module = "gcr_clock_gate"
liberty_root = os.path.join(pdk, "ihp-sg13g2", "libs.ref")


def read_side(side, root, design):
    macros = design.get("macros", [])
    job = {
        "side": side,
        "top": design["top"],
        "files": design["files"],
        "gate_module": gate_module,
        "macros": macros,
        "held_low": args.hold,
        "liberty": [os.path.join(liberty_root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
        + [os.path.join(liberty_root, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in macros],
        "registers": os.path.join(out, f"{side}.registers.json"),
        "rtlil": os.path.join(out, f"{side}.il"),
    }
    yosys(side, "equiv_gating_read.py", job, root)
    with open(job["registers"]) as channel:
        return json.load(channel)


reference = read_side("reference", reference_root, reference_design)
working = read_side("working", working_root, working_design)
if reference_design["top"] != working_design["top"]:
    stop(f"tops differ: {reference_design['top']} and {working_design['top']}")

# REGISTER MATCHING
failures = []


def register_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


documented = {}
if args.unmatched:
    try:
        with open(args.unmatched) as channel:
            for line in channel:
                fields = line.split(None, 1)
                if fields and not fields[0].startswith("#"):
                    documented[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except OSError as error:
        stop(f"cannot read {args.unmatched}: {error}")
    for name, reason in documented.items():
        if not reason:
            failures.append(f"documented register {name} has no reason")

reference_bits = reference["registers"]
working_bits = working["registers"]
matched_bits = sorted(set(reference_bits) & set(working_bits))
for side, own, other in (("reference", reference_bits, working_bits), ("working", working_bits, reference_bits)):
    names = sorted({register_name(bit) for bit in own if bit not in other})
    for name in names:
        if name in documented:
            print(f"equiv-gating: register {name} only in the {side} RTL, documented: {documented[name]}")
        else:
            failures.append(f"register {name} only in the {side} RTL")
unused = sorted(set(documented) - {register_name(bit) for bit in set(reference_bits) ^ set(working_bits)})
for name in unused:
    failures.append(f"documented register {name} is matched or absent on both sides")

clock_differences = sorted({register_name(bit) for bit in matched_bits if reference_bits[bit] != working_bits[bit]})
for name in clock_differences:
    bit = next(bit for bit in matched_bits if register_name(bit) == name and reference_bits[bit] != working_bits[bit])
    failures.append(f"register {name} is clocked on {reference_bits[bit]} in the reference "
                    f"and on {working_bits[bit]} in the working RTL")

for kind in ("inputs", "outputs"):
    difference = sorted(set(reference[kind]) ^ set(working[kind]))
    if difference:
        failures.append(f"{kind} differ: {', '.join(difference[:10])}")

# PROOF
prove_job = {
    "top": working_design["top"],
    "reference_rtlil": os.path.join(out, "reference.il"),
    "working_rtlil": os.path.join(out, "working.il"),
    "seq": args.seq,
    "status": os.path.join(out, "status.txt"),
    "points": os.path.join(out, "points.json"),
}
yosys("prove", "equiv_gating_prove.py", prove_job, out)
with open(prove_job["points"]) as channel:
    points = json.load(channel)

missing = [bit for bit in matched_bits if bit not in points]
if missing:
    failures.append(f"{len(missing)} matched register bits have no proof point, first {missing[0]}")
with open(prove_job["status"]) as channel:
    status = channel.read()
summary = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", status, re.S)
if summary is None or int(summary.group(1)) != len(points):
    stop(f"equiv_status gave no summary that agrees with the {len(points)} points read, see {prove_job['status']}")

matched_set = set(matched_bits)
register_proved = [bit for bit in matched_bits if points.get(bit)]
register_unproved = [bit for bit in matched_bits if bit in points and not points[bit]]
other_unproved = sorted(point for point, proven in points.items() if not proven and point not in matched_set)
other_proved = sum(1 for point, proven in points.items() if proven and point not in matched_set)

# SUMMARY
unproved_names = sorted({register_name(bit) for bit in register_unproved})
for name in unproved_names[:40]:
    count = sum(1 for bit in register_unproved if register_name(bit) == name)
    print(f"equiv-gating: unproved register {name} ({count} bits)")
if len(unproved_names) > 40:
    print(f"equiv-gating: and {len(unproved_names) - 40} more unproved registers")
for point in other_unproved[:20]:
    print(f"equiv-gating: unproved output {point}")
if len(other_unproved) > 20:
    print(f"equiv-gating: and {len(other_unproved) - 20} more unproved outputs")
for failure in failures:
    print(f"equiv-gating: {failure}")

matched_names = {register_name(bit) for bit in matched_bits}
print(f"equiv-gating: reference {commit[:12]}, working {working_root}, held low: {' '.join(args.hold) or 'none'}")
print(f"equiv-gating: gates read as load enables: {reference['gates']} over {reference['gated_flops']} flops "
      f"in the reference, {working['gates']} over {working['gated_flops']} flops in the working RTL")
for side, result in (("reference", reference), ("working", working)):
    if result["idle_gates"]:
        print(f"equiv-gating: gates that clock no register in the {side} RTL: {', '.join(result['idle_gates'])}")
print(f"equiv-gating: registers matched {len(matched_names)} ({len(matched_bits)} bits), "
      f"only in the reference {len(set(reference_bits) - matched_set)} bits, "
      f"only in the working RTL {len(set(working_bits) - matched_set)} bits")
print(f"equiv-gating: register bits proved {len(register_proved)}, unproved {len(register_unproved)}")
print(f"equiv-gating: output and macro pin bits proved {other_proved}, unproved {len(other_unproved)}")
print(f"equiv-gating: {time.monotonic() - start:.1f} s")
if failures or register_unproved or other_unproved:
    print("EQUIV GATING FAIL")
    sys.exit(1)
print("EQUIV GATING PASS")
