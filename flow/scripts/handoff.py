import argparse
import datetime
import functools
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


class SignoffRun:
    def __init__(self, report):
        data = json.loads(report.read_text())
        self.report = report
        self.verdict = data["verdict"]
        self.inputs = data.get("inputs", {})
        date = next((data[key] for key in ("date", "started", "finished") if key in data), None)
        self.date = f"dated {date}" if date else f"no date in the report, last written {utc(report.stat().st_mtime)}"

    def __str__(self):
        return f"sign-off run {self.report.parent.name} ({self.report}, verdict {self.verdict}, {self.date})"

    # Inputs of the run with this content.
    def holding(self, digest):
        return [path for path, value in self.inputs.items() if value == digest]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--spef", required=True, type=pathlib.Path)
    parser.add_argument("--database", required=True, type=pathlib.Path)
    parser.add_argument("--abstract", required=True, type=pathlib.Path)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--sdc", required=True, nargs="+", help="COMMITTED=STANDALONE pairs")
    parser.add_argument("--checks", required=True, nargs="+")
    parser.add_argument("--libraries", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--stamp", required=True, type=pathlib.Path)
    args = parser.parse_args()
    level = args.level

    # SIGN-OFF RUNS
    # The level's own run judged this layout if the DEF and GDS that it read are the ones in place now.
    files = tomllib.loads(pathlib.Path(f"signoff/{level}.toml").read_text()).get("files", {})
    if "gds" not in files or "def" not in files:
        sys.exit(f"hand-off of {level}: signoff/{level}.toml names no gds or def under [files]")
    layout = [pathlib.Path(files["gds"]), pathlib.Path(files["def"])]
    missing = [str(path) for path in layout if not path.is_file()]
    report = args.signoff / level / "report.json"
    own_run = SignoffRun(report) if report.is_file() else None
    runs = [SignoffRun(path) for path in sorted(args.signoff.glob("*/report.json")) if "." not in path.parent.name]
    judged = own_run is not None and not missing and all(
        own_run.inputs.get(str(path)) == sha256(path) for path in layout)

    # VIEWS
    # Kind, name in the hand-off, source, origin, and the file whose content a sign-off run may have
    # read. Sign-off's own netlist, parasitics and database are taken where its run judged this very
    # layout, the flow's otherwise.
    views = [("GDS", f"{level}.gds", layout[0], f"named under [files] in signoff/{level}.toml", layout[0])]
    abstract_origin = "abstract of the final database, written by make one corner a session"
    views.append(("LEF", f"{level}.lef", args.abstract / f"{level}.lef", abstract_origin, None))
    for corner in args.corners:
        source = args.abstract / f"{level}_{corner}.lib"
        views.append((f"Liberty {corner}", source.name, source, abstract_origin + ", without driving cells", None))
    if judged:
        folder = args.signoff / level
        origin = f"written by {own_run} from the layout it judged"
        views.append(("netlist", f"{level}.v", folder / "layout/final.v", origin, None))
        for corner in args.corners:
            views.append((f"SPEF {corner}", f"{level}_{corner}.spef", folder / f"parasitics/{corner}.spef", origin, None))
        views.append(("database", f"{level}.odb", folder / "layout/final.odb", origin, None))
    else:
        origin = "the flow's, since no sign-off run judged this layout"
        views.append(("netlist", f"{level}.v", args.netlist, origin, None))
        for corner in args.corners:
            views.append((f"SPEF {corner}", f"{level}_{corner}.spef", args.spef,
                          origin + "; one extraction serves every corner", None))
        views.append(("database", f"{level}.odb", args.database, origin + "; read by the layout tool alone", None))

    checks = {pathlib.Path(path).name.removesuffix(".txt"): pathlib.Path(path).is_file() for path in args.checks}
    for pair in args.sdc:
        committed, standalone = (pathlib.Path(part) for part in pair.split("=", 1))
        name = standalone.name.removesuffix(".sdc")
        mode, corner = name.split(".")[1:3]
        if name not in checks:
            check = "the read-back check does not run at this corner"
        elif checks[name]:
            check = "the read-back check passed (worst slack of every path group within 0.1 ps, endpoints equal)"
        else:
            check = "the read-back check FAILED or did not run"
            missing.append(f"a passed read-back check of {standalone}")
        views.append((f"SDC {mode} {corner}", standalone.name, standalone,
                      f"written by make from {committed}; {check}", committed))

    missing += [str(view[2]) for view in views if not view[2].is_file()]
    if missing:
        for path in missing:
            print(f"hand-off of {level}: missing {path}")
        sys.exit(1)

    # LAYOUT OF THE SESSIONS
    # The SDC, check and abstract sessions read the files of the stamp; they must be the files handed off.
    for line in args.stamp.read_text().splitlines():
        digest, _, path = line.partition("  ")
        if len(digest) == 64 and path and (not pathlib.Path(path).is_file() or sha256(pathlib.Path(path)) != digest):
            sys.exit(f"hand-off of {level}: {path} changed after the hand-off's sessions read it; run make handoff again")

    # COPIES
    # A view already in place with the same content is left alone.
    args.output.mkdir(parents=True, exist_ok=True)
    entries = []
    for kind, name, source, origin, judged_file in views:
        target = args.output / name
        if source.resolve() != target.resolve() and (not target.is_file() or sha256(target) != sha256(source)):
            shutil.copyfile(source, target.with_name(name + ".new"))
            if sha256.__wrapped__(target.with_name(name + ".new")) != sha256(source):
                sys.exit(f"hand-off of {level}: {source} changed while it was copied; run make handoff again")
            target.with_name(name + ".new").replace(target)
        subject = judged_file or source
        read = [f"{subject} was read by {run}" if str(subject) in held else f"the same content as {held[0]} was read by {run}"
                for run in runs for held in [run.holding(sha256(subject))] if held]
        if read:
            signoff = "; ".join(read)
        elif origin.startswith("written by sign-off"):
            signoff = "written by the run named in its origin"
        else:
            signoff = "no sign-off run"
        entries.append((kind, name, source, sha256(source), origin, signoff))

    # MANIFEST
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"Hand-off of {level}, written {now} by make handoff", f"commit {commit}"]
    if changed:
        lines.append(f"the working tree differs from that commit in {len(changed)} paths: {', '.join(changed)}")
    if own_run is None:
        lines.append(f"sign-off run of {level}: no sign-off run ({report} is absent)")
    elif judged:
        lines.append(f"sign-off run of {level}: {own_run}, on this layout")
    else:
        lines.append(f"sign-off run of {level}: {own_run}, on another layout (the DEF or GDS it read has changed since)")
    for kind, name, source, digest, origin, signoff in entries:
        lines += ["", f"{kind}: {name}", f"  source    {source}", f"  sha256    {digest}", f"  origin    {origin}",
                  f"  sign-off  {signoff}"]

    # Views of other levels that the SDC, check and abstract sessions read beside the kit's cells.
    if args.libraries:
        lines += ["", "Liberty of the SRAMs and partitions that the SDC, check and abstract sessions read:"]
        for library in args.libraries:
            read = [str(run.report.parent.name) for run in runs if run.inputs.get(str(library)) == sha256(library)]
            seen = f"as read by sign-off run {', '.join(read)}" if read else "read by no sign-off run in this content"
            lines.append(f"  {library}  sha256 {sha256(library)}, {seen}")
    (args.output / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"{args.output}/MANIFEST.txt: {len(entries)} views")


if __name__ == "__main__":
    main()
