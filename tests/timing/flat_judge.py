#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Setup is a target at SS, hold at SS and FF
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}
PORT_NOTES = {"worst_output": "output", "worst_egress": "egress output"}


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


def read_session(folder):
    summary = folder / "summary.txt"
    if not summary.is_file():
        fail(f"no {summary}; the session did not finish, see {folder / 'session.log'}")
    session = None
    checks = {}
    notes = {}
    ports = []
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            if len(fields) == 4 and fields[1] == "session":
                session = (fields[2], fields[3])
            elif len(fields) > 2 and fields[1] in ("parasitics", "blocks"):
                notes[fields[1]] = fields[2:]
            elif len(fields) > 1 and fields[1] in PORT_NOTES:
                if len(fields) != 5:
                    fail(f"{summary}:{number}: cannot read '{line}'")
                ports.append((fields[1], fields[2], float(fields[3]), fields[4]))
            continue
        try:
            mode, corner, check, wns, tns, failing, judged = fields
            checks[check] = (mode, corner, float(wns), float(tns), int(failing), judged == "yes")
        except ValueError:
            fail(f"{summary}:{number}: cannot read '{line}'")
    if session is None:
        fail(f"{summary} names no session (mode and corner)")
    mode, corner = session
    if corner not in JUDGED:
        fail(f"{summary}: corner {corner} has no judged checks here")
    for check, entry in checks.items():
        if entry[:2] != session:
            fail(f"{summary}: the {check} row is for {entry[0]} {entry[1]}, the session for {mode} {corner}")
    required = JUDGED[corner]
    for check in required:
        if check not in checks:
            fail(f"{summary}: no {check} row, and {check} is judged at {corner}")
    marked = sorted(check for check, entry in checks.items() if entry[5])
    if marked != sorted(required):
        fail(f"{summary}: the session judged {' and '.join(marked) or 'nothing'} at {corner}, "
             f"where {' and '.join(required)} {'is' if len(required) == 1 else 'are'} judged")
    boundary = []
    boundary_file = folder / "boundary.txt"
    if boundary_file.is_file():
        for number, line in enumerate(boundary_file.read_text().splitlines(), 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 6:
                fail(f"{boundary_file}:{number}: cannot read '{line}'")
            instance, side, check, slack, start, end = fields
            boundary.append((check, instance, side, None if slack == "none" else float(slack), start, end))
    return session, checks, notes, ports, boundary_file, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="session folders of flat_timing.tcl, one per mode and corner")
    parser.add_argument("--blocks", type=int, default=0, help="hardened block instances each session must have linked")
    parser.add_argument("--no-parasitics", action="store_true", help="accept sessions that read no SPEF")
    parser.add_argument("--estimated", action="store_true", help="the parasitics are estimates, not extracted")
    args = parser.parse_args()

    failures = []
    rows = []
    for name in args.sessions:
        folder = pathlib.Path(name)
        (mode, corner), checks, notes, ports, boundary_file, boundary = read_session(folder)
        spefs = int(notes.get("parasitics", ["0"])[0])
        blocks = int(notes.get("blocks", ["0"])[0])
        if spefs == 0 and not args.no_parasitics:
            failures.append(f"{mode} {corner} read no parasitics")
        if blocks != args.blocks:
            failures.append(f"{mode} {corner} linked {blocks} blocks, expected {args.blocks}")
        for check, (_, _, wns, tns, failing, judged) in sorted(checks.items(), key=lambda item: not item[1][5]):
            print(f"{mode:6s} {corner}  {check:5s}  WNS {wns:8.1f} ps  TNS {tns:10.1f} ps  {failing:6d} failing endpoints"
                  f"  ({spefs} SPEF reads){'' if judged else '  not judged'}")
        for check in JUDGED[corner]:
            _, _, wns, tns, failing, _ = checks[check]
            rows.append((mode, corner, check, wns))
            if wns < 0:
                failures.append(f"{mode} {check} at {corner}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} endpoints")
            for note, note_check, slack, port in ports:
                if note_check == check:
                    print(f"{mode:6s} {corner}  {check:5s}  worst {PORT_NOTES[note]} {port}: {slack:.1f} ps")

            # Each block's inputs and outputs have a row of each judged check
            if args.blocks == 0:
                continue
            if not boundary_file.is_file():
                fail(f"no {boundary_file}")
            entries = [entry for entry in boundary if entry[0] == check]
            instances = sorted({entry[1] for entry in entries})
            if len(instances) != args.blocks:
                fail(f"{boundary_file}: {check} rows for {len(instances)} blocks, expected {args.blocks}")
            for instance in instances:
                for side in ("in", "out"):
                    if not any(entry[1] == instance and entry[2] == side for entry in entries):
                        fail(f"{boundary_file}: no {check} row for {instance} {side}")
            timed = [entry for entry in entries if entry[3] is not None]
            for label, side in (("into", "in"), ("out of", "out")):
                sided = [entry for entry in timed if entry[2] == side]
                if sided:
                    _, instance, _, slack, start, end = min(sided, key=lambda entry: entry[3])
                    print(f"{mode:6s} {corner}  {check:5s}  worst {label} a block: {slack:.1f} ps at {instance}, "
                          f"{start} to {end}")
            missed = [entry for entry in timed if entry[3] < 0]
            if missed:
                worst = min(entry[3] for entry in missed)
                failures.append(f"{mode} {check} at {corner} across the block boundary: {worst:.1f} ps "
                                f"({len(missed)} of {len(timed)} block sides)")

    source = "estimated parasitics" if args.estimated else "extracted parasitics"
    worst = min(rows, key=lambda row: row[3])
    for line in failures:
        print(f"FLAT TIMING miss: {line}")
    if failures:
        fail(f"{len(failures)} misses, worst {worst[3]:.1f} ps ({worst[0]} {worst[2]} at {worst[1]}), {source}")
    print(f"FLAT TIMING PASS: {len(rows)} judged checks in {len(args.sessions)} sessions, worst slack {worst[3]:.1f} ps "
          f"({worst[0]} {worst[2]} at {worst[1]}), {source}")


if __name__ == "__main__":
    main()
