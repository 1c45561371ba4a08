#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py : checksums and sign-off of the hand-off files
# -----------------------------------------------------------------------------
"""Write MANIFEST.json and MANIFEST.txt for the hand-off folder, and hold
each file to what the sign-off of its level read. Exit 1 on a failure."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib

PASSING_VERDICTS = {"PASS", "SIGNOFF PASS"}

# Inputs of a sign-off that must reach the hand-off unchanged
HANDED_OFF_SUFFIXES = (".def", ".gds", ".lef", ".lib", ".sdc")

# Sources that the sign-off lists but that no hand-off file is built from.
# A later edit there is noted, not failed.
NOTED_SOURCES = ("tb/",)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


def read_config(path):
    """A sign-off configuration with the [[macro]] entries of its includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        config.setdefault("macro", []).extend(read_config(name).get("macro", []))
    return config


def read_report(path, failures):
    entry = {"report": path}
    if not os.path.isfile(path):
        failures.append(f"sign-off report {path} is missing")
        return entry, {}
    with open(path) as handle:
        report = json.load(handle)
    entry.update({
        "report_sha256": sha256(path),
        "name": report.get("name"),
        "verdict": report.get("verdict"),
        "not_run": report.get("not_run", []),
    })
    if report.get("verdict") not in PASSING_VERDICTS:
        failures.append(f"{path}: verdict {report.get('verdict')!r}, not SIGNOFF PASS")
    if report.get("not_run"):
        failures.append(f"{path}: checks left out: {', '.join(report['not_run'])}")

    # Inputs come as {path: sha256}, or as a bare list of paths
    inputs = report.get("inputs", {})
    if isinstance(inputs, list):
        inputs = {name: None for name in inputs}
    return entry, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=PATH",
                        help="sign-off report of a level")
    parser.add_argument("--config", required=True, help="top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="level whose views the top's sign-off reads")
    parser.add_argument("--rules", required=True, help="extraction rules of the SPEF files")
    parser.add_argument("--derived", action="append", default=[], metavar="LEVEL/NAME=SOURCE",
                        help="file made from SOURCE, such as parasitics extracted from a DEF")
    parser.add_argument("--reference", action="append",
                        default=os.environ.get("HANDOFF_REFERENCE", "").split(), metavar="PATH",
                        help="a sign-off input read only as a reference, such as an ECO's [frozen] "
                             "start, which is not handed off (also HANDOFF_REFERENCE)")
    parser.add_argument("files", nargs="+", metavar="LEVEL/NAME=SOURCE")
    args = parser.parse_args()

    failures = []
    notes = []

    # Sign-off of each level
    signoff = {}
    inputs = {}
    for item in args.report:
        level, path = item.split("=", 1)
        signoff[level], inputs[level] = read_report(path, failures)
    signoff_by_source = {}
    signed = {}
    for level, listed in inputs.items():
        for source, digest in listed.items():
            signoff_by_source.setdefault(source, []).append((level, digest))
            if digest:
                signed.setdefault(digest, []).append((level, source))

    # Sources that the sign-off read and this checkout holds
    tracked = set((git("ls-files") or "").split("\n"))
    for source, entries in sorted(signoff_by_source.items()):
        if source not in tracked:
            continue
        for level, digest in entries:
            if digest is None or not os.path.isfile(source) or sha256(source) == digest:
                continue
            text = f"{source} differs from the copy that the {level} sign-off read"
            if source.startswith(NOTED_SOURCES):
                notes.append(text)
            else:
                failures.append(text)

    # Files, each matched by checksum to what the sign-off read
    records = []
    listed_names = set()
    derived = set(args.derived)
    for item in args.files + args.derived:
        name, source = item.split("=", 1)
        listed_names.add(name)
        path = os.path.join(args.handoff, name)
        record = {"file": name, "source": source}
        if item in derived:
            record["derived"] = True
        records.append(record)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
            continue
        record["bytes"] = os.path.getsize(path)
        if record["bytes"] == 0:
            failures.append(f"{name} is empty")
            continue
        record["sha256"] = sha256(path)
        compared = record["sha256"]
        prefix = ""
        if record.get("derived"):
            compared = sha256(source) if os.path.isfile(source) else None
            prefix = "made from a file "
        equal = signed.get(compared, [])
        if equal:
            record["signoff"] = "; ".join(f"{prefix}equal to {listed} as the {level} sign-off read it"
                                          for level, listed in equal)
        else:
            record["signoff"] = f"{prefix or 'file '}not read by the sign-off"

    # Every layout view and constraint that a sign-off read is handed off unchanged
    handed = {record.get("sha256") for record in records if not record.get("derived")}
    for level, listed in inputs.items():
        for source, digest in sorted(listed.items()):
            if not source.endswith(HANDED_OFF_SUFFIXES):
                continue
            if source in args.reference:
                notes.append(f"the {level} sign-off read {source} as a reference only, and it is not handed off")
                continue
            if digest is None:
                notes.append(f"the {level} report lists {source} without a checksum")
            elif digest not in handed:
                failures.append(f"{source} as the {level} sign-off read it has no equal in the hand-off")

    # Nothing else may stand in the level folders
    levels = {name.split("/", 1)[0] for name in listed_names}
    for level in sorted(levels):
        folder = os.path.join(args.handoff, level)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if f"{level}/{name}" not in listed_names:
                failures.append(f"{level}/{name} is not in the list of hand-off files")

    # Views of the hardened level, against the top's configuration and report
    config = read_config(args.config)
    top_level = config.get("name", os.path.splitext(os.path.basename(args.config))[0])
    top_inputs = inputs.get(top_level, {})
    macro_views = []
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == args.macro]
    if len(macros) != 1:
        failures.append(f"{args.config} has {len(macros)} [[macro]] entries named {args.macro}")
    else:
        views = [("lef", macros[0]["lef"])] + [(f"lib.{role}", path) for role, path in macros[0]["lib"].items()]
        for role, path in views:
            view = {"role": role, "config": path, "report_sha256": top_inputs.get(path)}
            macro_views.append(view)
            if path not in top_inputs:
                failures.append(f"[[macro]] {args.macro} {role} {path} is not among the {top_level} report's inputs")
                continue
            if os.path.isfile(path):
                view["config_sha256"] = sha256(path)
            if view.get("config_sha256") != view["report_sha256"]:
                failures.append(f"[[macro]] {args.macro} {role} {path} differs from the file that the "
                                f"{top_level} sign-off read")
            matches = [record["file"] for record in records
                       if record.get("sha256") == view["report_sha256"] and not record.get("derived")
                       and record["file"].startswith(args.macro + "/")]
            view["handoff"] = matches
            if not matches:
                failures.append(f"no {args.macro} file of the hand-off equals [[macro]] {role} {path} "
                                f"as the {top_level} sign-off read it")

    # Extraction rules behind the SPEF files
    with open(args.rules) as handle:
        models = sum(1 for line in handle if line.startswith("DensityModel"))
    rc = {"rules": args.rules, "models": models}
    if models == 1:
        rc["note"] = ("the kit's extraction rules hold one RC model, so every corner's SPEF is extracted "
                      "from it; there is no separate max RC (slow) or min RC (fast) set")

    status = git("status", "--porcelain")
    manifest = {
        "signoff_run": args.run,
        "commit": git("rev-parse", "HEAD"),
        "describe": git("describe", "--always", "--dirty"),
        "tree_clean": status == "",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "signoff": signoff,
        "rc": rc,
        "macro_views": macro_views,
        "files": records,
        "notes": notes,
        "failures": failures,
    }

    os.makedirs(args.handoff, exist_ok=True)
    with open(os.path.join(args.handoff, "MANIFEST.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")

    lines = [
        f"Galago-PEA hand-off, sign-off run {args.run}",
        f"commit {manifest['commit']} ({manifest['describe']}), "
        f"tree {'clean' if manifest['tree_clean'] else 'NOT clean'}",
        "",
    ]
    for level, entry in signoff.items():
        lines.append(f"{level:<12} {entry.get('verdict')!s:<6} {entry['report']}  "
                     f"sha256 {entry.get('report_sha256', '-')}")
    lines.append("")
    lines.append(f"SPEF: {models} RC model in {args.rules}")
    if "note" in rc:
        lines.append(f"      {rc['note']}")
    lines.append("")
    lines.append(f"{args.macro} views: [[macro]] of {args.config} against the {top_level} report and the hand-off")
    for view in macro_views:
        same = (view.get("report_sha256") is not None and view.get("config_sha256") == view["report_sha256"]
                and view.get("handoff"))
        lines.append(f"  {view['role']:<12} {view['config']:<44} {(view.get('report_sha256') or '-')[:16]}  "
                     f"{'equal' if same else 'DIFFERENT'}  {', '.join(view.get('handoff', [])) or '-'}")
    lines.append("")
    width = max(len(record["file"]) for record in records)
    for record in records:
        if "sha256" in record:
            lines.append(f"{record['file']:<{width}}  {record['bytes']:>11}  {record['sha256']}  "
                         f"{record['signoff']}")
        else:
            lines.append(f"{record['file']:<{width}}  {'-':>11}  {'-':<64}  missing or empty")
    lines.append("")
    for text in notes:
        lines.append(f"note: {text}")
    for text in failures:
        lines.append(f"FAIL {text}")
    lines.append(f"{'FAIL' if failures else 'PASS'} {len(records)} files, {len(failures)} failures")
    with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for text in notes:
        print(f"note: {text}")
    for text in failures:
        print(f"FAIL {text}")
    print(f"{'FAIL' if failures else 'PASS'} handoff manifest: {len(records)} files, {len(failures)} failures, "
          f"{os.path.join(args.handoff, 'MANIFEST.txt')}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
