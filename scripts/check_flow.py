#!/usr/bin/env python3
"""Flow check of one level after detailed routing."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

# Stage databases of the flow, in order
STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_1_grt", "5_2_route", "5_route", "6_final"]
ROUTED_STAGE = "5_2_route"
ECO_START = "eco_start.odb"
ECO_STAGE = "5_route"
ECO_DRC = "eco_drc.rpt"

CHECKS = ["unconstrained", "constraints", "placement", "supply", "routed", "drc", "slack"]

UNMATCHED = re.compile(r"^(\[(WARNING|ERROR) STA-\d+\]|Warning:|Error:).*"
                       r"(not found|no match|matches nothing|matched nothing|does nothing)", re.IGNORECASE)
UNCONSTRAINED_COUNT = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")
PLACEMENT_FAULT = re.compile(r"^\[(WARNING|ERROR) (DPL|MPL)-\d+\].*(overlap|off.?grid|outside|illegal|failed)",
                             re.IGNORECASE)
SUPPLY_FAULT = re.compile(r"^\[(WARNING|ERROR) (PDN|PSM)-\d+\].*"
                          r"(unconnected|not connected|disconnected|floating|connectivity|open)", re.IGNORECASE)
SUPPLY_ERROR = re.compile(r"^\[ERROR (PDN|PSM)-\d+\]")
ROUTE_ERROR = re.compile(r"^\[ERROR (DRT|GRT)-\d+\]")
UNROUTED_COUNT = re.compile(r"(\d+)\s+(?:unrouted|open)\s+nets?|(?:unrouted|open) nets?\s*[:=]\s*(\d+)",
                            re.IGNORECASE)
VIOLATION_COUNT = re.compile(r"Number of violations\s*=\s*(\d+)")
DRC_FILE = re.compile(r"-output_drc\s+(\S+)")
LIBERTY_READ = re.compile(r"^read_liberty\s+-corner\s+(\S+)\s+(\S+)\s*$")
NO_PATHS = 1e29


class Missing(Exception):
    """A report or line that a check needs is absent or unreadable."""


def stage_key(name):
    numbers = [int(part) for part in re.findall(r"(?:^|_)(\d+)(?=_)", name + "_")]
    if not numbers:
        return None
    if len(numbers) == 1:
        numbers.append(9)
    return tuple(numbers[:2])


def last_database(build):
    """Last stage database, each one no older than the one before it."""
    found = None
    stages = STAGES
    # An ECO's build starts from a copy of a routed database, at the routing stage
    if os.path.exists(os.path.join(build, "results", ECO_START)):
        stages = STAGES[STAGES.index(ECO_STAGE):]
    for stage in stages:
        path = os.path.join(build, "results", stage + ".odb")
        if not os.path.exists(path):
            break
        if found and os.path.getmtime(path) < os.path.getmtime(found):
            break
        found = path
    return found


def stage_logs(build, stage):
    """Flow logs of the stages up to and including the database's."""
    limit = stage_key(stage)
    logs = []
    for path in glob.glob(os.path.join(build, "logs", "*.log")):
        key = stage_key(os.path.basename(path))
        if key is not None and key <= limit:
            logs.append((key, path))
    return [path for key, path in sorted(logs)]


def read_lines(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what} ({path}) is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def libraries(build, stage, mode):
    """Liberty files of each corner, as the flow's last log that read them lists them."""
    for path in reversed(stage_logs(build, stage)):
        pairs = [LIBERTY_READ.match(line).groups() for line in read_lines(path, "flow log")
                 if LIBERTY_READ.match(line)]
        if pairs:
            return [(corner, mode_view(library, mode)) for corner, library in pairs]
    raise Missing(f"no flow log under {build}/logs lists its Liberty files")


def mode_view(library, mode):
    """A block's own view of the mode (NAME_MODE_CORNER.lib beside NAME_CORNER.lib), where it has one."""
    if mode == "func":
        return library
    folder, base = os.path.split(library)
    parts = base.split("_")
    for split in range(1, len(parts)):
        candidate = os.path.join(folder, "_".join(parts[:split] + [mode] + parts[split:]))
        if os.path.isfile(candidate):
            return candidate
    return library


def session(reports, name, report):
    """Lines of one of the check's own sessions, which must have run to its end."""
    lines = read_lines(os.path.join(reports, name, report), f"{name} session report")
    if not lines or lines[-1] != "done":
        raise Missing(f"{name} session report {report} stops before its end")
    return lines


def field(lines, key, report):
    for line in lines:
        words = line.split()
        if words and words[0] == key:
            return words[1:]
    raise Missing(f"{report} has no '{key}' line")


def grep(paths, pattern):
    hits = []
    for path in paths:
        for number, line in enumerate(read_lines(path, "flow log"), 1):
            if pattern.search(line):
                hits.append(f"{os.path.basename(path)}:{number}: {line.strip()}")
    return hits


class Level:
    def __init__(self, args):
        self.name = args.level
        self.build = args.build
        self.reports = args.reports
        design = args.design or self.name
        self.modes = args.modes or sorted(
            os.path.basename(path)[len(design) + 1:-len(".sdc")]
            for path in glob.glob(os.path.join(args.constraints, f"{design}.*.sdc")))
        if not self.modes:
            raise Missing(f"no constraints {args.constraints}/{design}.MODE.sdc")
        self.pending = read_pending(args.pending)
        self.signoff = args.signoff or os.path.join(os.path.dirname(args.pending), f"{self.name}.toml")
        self.database = None
        for name, report in [("layout", "layout.rpt")] + [(mode, "timing.rpt") for mode in self.modes]:
            path = os.path.join(self.reports, name, report)
            if os.path.isfile(path):
                self.database = field(read_lines(path, report), "database", report)[0]
                break
        if self.database is None:
            raise Missing(f"no session report under {self.reports} names the database")
        self.stage = os.path.basename(self.database).rsplit(".", 1)[0]
        if self.stage not in STAGES:
            raise Missing(f"database {self.database} is not one of the flow's stage databases")
        self.logs = stage_logs(self.build, self.stage)
        if not self.logs:
            raise Missing(f"no flow logs under {self.build}/logs")

    def routed(self):
        return STAGES.index(self.stage) >= STAGES.index(ROUTED_STAGE)

    def require_routed(self):
        if not self.routed():
            raise Missing(f"the flow has not reached detailed routing (last database {self.stage})")

    def layout(self):
        return session(self.reports, "layout", "layout.rpt")

    # Unconstrained endpoints: the flow's check_setup and final report, and check_setup after routing
    def check_unconstrained(self):
        faults = []
        notes = []
        flow_counts = []
        for path in self.logs:
            for line in read_lines(path, "flow log"):
                match = UNCONSTRAINED_COUNT.search(line)
                if match:
                    flow_counts.append(f"{os.path.basename(path)} {match.group(1)}")
                    if int(match.group(1)):
                        faults.append(f"{os.path.basename(path)}: {line.strip()}")
        notes.append("flow's check_setup: " + (", ".join(flow_counts) if flow_counts else "no unconstrained endpoint"))
        if self.stage == "6_final":
            final = os.path.join(self.build, "reports", "6_finish.rpt")
            section = report_section(read_lines(final, "flow's final report"), "report_checks -unconstrained")
            if section is None:
                raise Missing(f"{final} has no report_checks -unconstrained section")
            if any("Path is unconstrained" in line or "Path Group: unconstrained" in line for line in section):
                endpoint = next((line.strip() for line in section if line.startswith("Endpoint:")), "")
                faults.append(f"6_finish.rpt: unconstrained path {endpoint}")
            notes.append("6_finish.rpt: no unconstrained path")
        allowed = allowed_unread_inputs(self.signoff)
        for mode in self.modes:
            timing = session(self.reports, mode, "timing.rpt")
            unread = unread_inputs(timing, f"{mode}/timing.rpt")
            count = 0
            names = []
            listing = False
            for line in read_lines(os.path.join(self.reports, mode, "check_setup.rpt"), "check_setup report"):
                match = UNCONSTRAINED_COUNT.search(line)
                if match:
                    count += int(match.group(1))
                    listing = True
                elif line.startswith("Warning:"):
                    listing = False
                elif line.startswith(" ") and line.strip():
                    if listing:
                        names.append(line.strip())
                elif line.strip():
                    raise Missing(f"{mode}/check_setup.rpt: line not understood: {line.strip()}")
            if len(names) != count:
                raise Missing(f"{mode}/check_setup.rpt counts {count} unconstrained endpoints and names {len(names)}")

            # An input that no cell reads is left out where the sign-off configuration allows it,
            # and so is a pin whose one path from an unclocked input a maximum delay bounds
            left_out = [name for name in names
                        if name in unread and any(fnmatch.fnmatchcase(name, bus_pattern(pattern)) for pattern in allowed)]
            bounded = bounded_endpoints(timing, f"{mode}/timing.rpt")
            endpoints = [name for name in names if name not in left_out and name not in bounded]
            notes.append(f"{mode} check_setup {len(endpoints)}, besides {len(left_out)} allowed unread inputs"
                         f" and {len([name for name in names if name in bounded])} pins bounded by a maximum delay")
            if endpoints:
                faults.append(f"{mode}: {len(endpoints)} unconstrained endpoint{'s' if len(endpoints) > 1 else ''}, "
                              f"such as {', '.join(endpoints[:3])}, besides {len(left_out)} allowed unread inputs")
        return faults, "; ".join(note for note in notes if note)

    # Constraints that match nothing: STA warnings in the flow's logs and while the check read each mode's SDC
    def check_constraints(self):
        faults = grep(self.logs, UNMATCHED)
        for mode in self.modes:
            lines = read_lines(os.path.join(self.reports, mode, "session.log"), f"{mode} session log")
            start = next((index for index, line in enumerate(lines) if line.startswith("flowcheck: reading ")), None)
            end = next((index for index, line in enumerate(lines) if line.startswith("flowcheck: read ")), None)
            if start is None or end is None or end < start:
                raise Missing(f"{mode}/session.log does not show the SDC read to its end")
            for line in lines[start + 1:end]:
                if UNMATCHED.search(line) or line.startswith("[ERROR") or line.startswith("Error"):
                    faults.append(f"{mode} SDC: {line.strip()}")
        note = f"read {len(self.logs)} flow logs and the SDC of {', '.join(self.modes)}"
        return faults, note

    # Placement: check_placement, the macros' status, outline, grid and overlaps, and the flow's messages
    def check_placement(self):
        layout = self.layout()
        faults = grep(self.logs, PLACEMENT_FAULT)
        state = field(layout, "placement", "layout.rpt")
        if state[0] == "illegal":
            faults.append(f"check_placement: {placement_faults(os.path.join(self.reports, 'layout'))}")
        elif state[0] != "legal":
            raise Missing(f"layout.rpt placement line not understood: {' '.join(state)}")
        die = [int(value) for value in field(layout, "die", "layout.rpt")]
        outline = [int(value) for value in field(layout, "outline", "layout.rpt")]
        polygon = list(zip(outline[0::2], outline[1::2])) or [
            (die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3])]
        grid = int(field(layout, "grid", "layout.rpt")[0])
        macros = []
        for line in layout:
            words = line.split()
            if not words or words[0] != "macro":
                continue
            if len(words) != 11:
                raise Missing(f"layout.rpt macro line not understood: {line}")
            status = words[1]
            x, y, x0, y0, x1, y1 = (int(value) for value in words[3:9])
            name = words[10]
            macros.append((name, (x0, y0, x1, y1)))
            if status not in ("PLACED", "FIRM", "LOCKED"):
                faults.append(f"macro {name} is {status}")
            if not rectangle_inside(polygon, (x0, y0, x1, y1)):
                faults.append(f"macro {name} lies outside the die")
            if grid and (x % grid or y % grid):
                faults.append(f"macro {name} at ({x}, {y}) is off the manufacturing grid of {grid}")
        for index, (name, box) in enumerate(macros):
            for other, other_box in macros[index + 1:]:
                if min(box[2], other_box[2]) > max(box[0], other_box[0]) and \
                        min(box[3], other_box[3]) > max(box[1], other_box[1]):
                    faults.append(f"macros {name} and {other} overlap")
        return faults, f"check_placement {state[0]}, {len(macros)} macros checked for status, outline, grid and overlap"

    # Supply: every supply net whole, every supply pin on its net, no grid errors in the flow's logs
    def check_supply(self):
        layout = self.layout()
        faults = grep(self.logs, SUPPLY_FAULT) + grep(self.logs, SUPPLY_ERROR)
        kinds = set()
        nets = []
        for line in layout:
            words = line.split(maxsplit=4)
            if words and words[0] == "supply":
                if len(words) < 4:
                    raise Missing(f"layout.rpt supply line not understood: {line}")
                kinds.add(words[2])
                nets.append(words[1])
                if words[3] != "connected":
                    faults.append(f"supply net {words[1]} is not one whole: {' '.join(words[3:])}")
            elif words and words[0] == "supply_pin":
                faults.append(f"supply pin {line.split()[2]} ({line.split()[1]}) is on no net of its kind")
        for kind in ("POWER", "GROUND"):
            if kind not in kinds:
                faults.append(f"no {kind.lower()} net")
        pins = field(layout, "supply_pins", "layout.rpt")[0]
        return faults, f"supply nets {', '.join(nets)}, {pins} supply pins"

    # Unrouted nets: signal nets without wires in the last database, and the router's own counts
    def check_routed(self):
        self.require_routed()
        layout = self.layout()
        faults = []
        unrouted = [line.split()[1] for line in layout if line.startswith("unrouted ")]
        if unrouted:
            faults.append(f"{len(unrouted)} signal nets have no wire, such as {', '.join(unrouted[:3])}")
        route_logs = [path for path in self.logs if stage_key(os.path.basename(path)) >= (5, 0)]
        for hit in grep(route_logs, UNROUTED_COUNT):
            match = UNROUTED_COUNT.search(hit.split(": ", 1)[1])
            if int(match.group(1) or match.group(2)):
                faults.append(hit)
        faults += grep(route_logs, ROUTE_ERROR)
        extraction = field(layout, "parasitics", "layout.rpt")
        if extraction[0] != "extracted":
            faults.append(f"extraction of the routed wires: {' '.join(extraction)} (layout/session.log)")
        words = field(layout, "signal_nets", "layout.rpt")
        return faults, f"{words[2]} of {words[0]} signal nets routed"

    # Router DRC: the detailed router's last count and its report file
    def check_drc(self):
        self.require_routed()
        counts = []
        for path in self.logs:
            lines = read_lines(path, "flow log")
            found = [int(match.group(1)) for match in map(VIOLATION_COUNT.search, lines) if match]
            if found:
                counts = found
                route_log = path
        if not counts:
            raise Missing(f"no flow log under {self.build}/logs gives the router's violation count")
        lines = read_lines(route_log, "detailed routing log")
        named = [match.group(1) for match in map(DRC_FILE.search, lines) if match]
        report = named[-1] if named else os.path.join(self.build, "reports", "5_route_drc.rpt")
        if not named and os.path.exists(os.path.join(self.build, "results", ECO_START)):
            report = os.path.join(self.build, "reports", ECO_DRC)
        entries = read_lines(report, "router DRC report")
        listed = sum(1 for line in entries if line.startswith("violation type:"))
        if any(line.strip() for line in entries) and not listed:
            raise Missing(f"{report} holds lines but no violation entries")
        faults = []
        if counts[-1]:
            faults.append(f"the router ends with {counts[-1]} violations")
        if listed:
            kinds = sorted({line.split(":", 1)[1].strip() for line in entries if line.startswith("violation type:")})
            faults.append(f"{os.path.basename(report)} lists {listed} violations ({', '.join(kinds)})")
        return faults, (f"router's last count {counts[-1]} in {os.path.basename(route_log)}, "
                        f"{listed} entries in {os.path.basename(report)}")

    # Slack: each mode at each corner after routing, and the flow's own last figures
    def check_slack(self):
        faults = []
        listed = []
        figures = []
        for mode in self.modes:
            timing = session(self.reports, mode, "timing.rpt")
            names = {}
            for line in timing:
                words = line.split() or [""]
                if words[0] == "corner":
                    names[words[1]] = corner_name(words[1], words[2:])
            checked = 0
            for line in timing:
                words = line.split() or [""]
                if words[0] != "slack":
                    continue
                if len(words) != 4 or words[2] not in names:
                    raise Missing(f"{mode}/timing.rpt slack line not understood: {line}")
                try:
                    value = float(words[3])
                except ValueError:
                    raise Missing(f"{mode}/timing.rpt slack line not understood: {line}")
                item = f"{words[1]}/{mode}/{names[words[2]]}"
                if value >= NO_PATHS:
                    faults.append(f"{item}: no timed paths")
                    continue
                checked += 1
                figures.append(f"{item} {value:.3f}")
                if value < 0:
                    (listed if self.covered("slack", item) else faults).append(f"{item} {value:.3f} ns")
            if checked != 2 * len(names) or not names:
                raise Missing(f"{mode}/timing.rpt lacks a setup or hold slack at some corner")
            parasitics = field(timing, "parasitics", f"{mode}/timing.rpt")
            if parasitics[0] != "extracted" and self.routed():
                faults.append(f"{mode}: routed, but timed with {' '.join(parasitics)} parasitics")
        metrics = flow_metrics(self.build, self.stage)
        if metrics is None:
            raise Missing(f"no flow metrics under {self.build}/logs give setup and hold slack")
        source, setup, hold = metrics
        for check, value in (("setup", setup), ("hold", hold)):
            item = f"{check}/flow"
            figures.append(f"{item} {value:.3f} ({source})")
            if value < 0:
                (listed if self.covered("slack", item) else faults).append(f"{item} {value:.3f} ns ({source})")
        note = "; ".join(figures)
        if listed:
            note += "; listed in pending: " + ", ".join(listed)
        return faults, note

    def covered(self, check, item):
        for key in self.pending:
            parts = key.split(":", 2)
            if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(self.name, parts[0]):
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
                return True
        return False


def read_pending(path):
    keys = []
    for line in read_lines(path, "pending list"):
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


def allowed_unread_inputs(path):
    """Names of the inputs that the level's sign-off configuration allows to go unread."""
    if not os.path.isfile(path):
        raise Missing(f"sign-off configuration ({path}) is missing")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"sign-off configuration {path} can't be read ({error})")
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            if not isinstance(entry.get("names"), list):
                raise Missing(f"{path}: an unread_input entry has no list of names")
            names += entry["names"]
    return names


def bus_pattern(name):
    """A name pattern in which brackets are a bus index, not a set of characters."""
    return re.sub(r"([\[\]])", r"[\1]", name)


def unread_inputs(lines, report):
    """Inputs that the session found no cell reading."""
    count = int(field(lines, "unread_inputs", report)[0])
    names = [line.split()[1] for line in lines if line.startswith("unread_input ")]
    if len(names) != count:
        raise Missing(f"{report} counts {count} unread inputs and names {len(names)}")
    return set(names)


def bounded_endpoints(lines, report):
    """Pins that check_setup lists, whose one path a maximum delay bounds, by the session."""
    bounded = {}
    for line in lines:
        if line.startswith("bounded "):
            words = line.split()
            if len(words) != 3:
                raise Missing(f"{report}: line not understood: {line.strip()}")
            bounded[words[1]] = float(words[2])
    return bounded


def report_section(lines, title):
    for index, line in enumerate(lines):
        if line.strip().endswith(title):
            section = []
            for following in lines[index + 1:]:
                if following.startswith("====="):
                    break
                section.append(following)
            return section
    return None


def placement_faults(folder):
    path = os.path.join(folder, "placement.rpt")
    try:
        with open(path) as handle:
            categories = json.load(handle)["DPL"]["category"]
    except (OSError, ValueError, KeyError) as error:
        return f"failed, and its report {path} can't be read ({error})"
    counts = [f"{len(value['violations'])} {name.replace('_', ' ').lower()}" for name, value in categories.items()]
    return "failed: " + ", ".join(counts)


def rectangle_inside(polygon, box):
    """A rectangle lies inside a rectilinear outline when its corners do and no vertex lies strictly within it."""
    x0, y0, x1, y1 = box
    for x, y in polygon:
        if x0 < x < x1 and y0 < y < y1:
            return False
    return all(point_inside(polygon, x, y) for x, y in ((x0, y0), (x1, y0), (x1, y1), (x0, y1)))


def point_inside(polygon, x, y):
    """Inside or on the boundary of a rectilinear polygon."""
    inside = False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by) and \
                (ax == bx or ay == by):
            return True
        if (ay > y) != (by > y) and x < ax + (bx - ax) * (y - ay) / (by - ay):
            inside = not inside
    return inside


def corner_name(corner, files):
    """The kit's name of a corner, from its standard cell library (sg13g2_stdcell_slow_1p08V_125C.lib)."""
    for library in files:
        match = re.search(r"stdcell_(\w+)\.lib$", os.path.basename(library))
        if match:
            return match.group(1)
    return corner


def flow_metrics(build, stage):
    """Setup and hold worst slack of the flow's last stage that timed the design."""
    limit = stage_key(stage)
    found = None
    for path in sorted(glob.glob(os.path.join(build, "logs", "*.json")), key=lambda p: stage_key(os.path.basename(p)) or (0, 0)):
        key = stage_key(os.path.basename(path))
        if key is None or key > limit:
            continue
        try:
            with open(path) as handle:
                metrics = json.load(handle)
        except (OSError, ValueError) as error:
            raise Missing(f"flow metrics {path} can't be read ({error})")
        setup = [value for name, value in metrics.items() if name.endswith("__timing__setup__ws")]
        hold = [value for name, value in metrics.items() if name.endswith("__timing__hold__ws")]
        if setup and hold:
            found = (os.path.basename(path), float(setup[-1]), float(hold[-1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, as in signoff/pending")
    parser.add_argument("build", help="the level's flow folder (logs, reports, results)")
    parser.add_argument("--reports", help="folder of the check's own sessions")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff", help="the level's sign-off configuration (default: LEVEL.toml beside the pending list)")
    parser.add_argument("--constraints", default="constraints", help="folder of DESIGN.MODE.sdc")
    parser.add_argument("--design", help="the level's design, where its constraints take another name (default: LEVEL)")
    parser.add_argument("--modes", nargs="*", help="modes to require (default: from the constraints folder)")
    parser.add_argument("--print", dest="query", choices=["database", "libraries"],
                        help="print the last database or the Liberty files (corner, file pairs) and stop")
    parser.add_argument("--mode", default="func", help="mode whose Liberty files --print libraries gives")
    parser.add_argument("--expect-fail", nargs="*", metavar="CHECK",
                        help="pass only if exactly these checks fail (all checks if none are named)")
    args = parser.parse_args()

    if args.query:
        database = last_database(args.build)
        if database is None:
            sys.exit(f"{args.build}/results holds no stage database")
        if args.query == "database":
            print(database)
        else:
            stage = os.path.basename(database).rsplit(".", 1)[0]
            try:
                print(" ".join(f"{corner} {library}" for corner, library in libraries(args.build, stage, args.mode)))
            except Missing as error:
                sys.exit(str(error))
        return
    if not args.reports:
        parser.error("--reports is needed unless --print is given")

    results = {}
    try:
        level = Level(args)
        print(f"{args.level}: database {level.database}, modes {', '.join(level.modes)}, "
              f"{len(level.logs)} flow logs", flush=True)
    except Missing as error:
        level = None
        print(f"{args.level}: can't start: {error}", flush=True)
    for check in CHECKS:
        try:
            if level is None:
                raise Missing("inputs missing, see above")
            faults, note = getattr(level, "check_" + check)()
        except Missing as error:
            faults, note = [f"can't run: {error}"], ""
        results[check] = "pass" if not faults else "fail" if any(not f.startswith("can't run") for f in faults) \
            else "can't run"
        verdict = "PASS" if not faults else "FAIL"
        print(f"{args.level:10s} {check:14s} {verdict}  {note if not faults else faults[0]}", flush=True)
        for fault in faults[1:6]:
            print(f"{'':10s} {'':14s}       {fault}")
        if len(faults) > 6:
            print(f"{'':10s} {'':14s}       and {len(faults) - 6} more")
        if faults and note:
            print(f"{'':10s} {'':14s}       ({note})")

    failed = [check for check in CHECKS if results[check] != "pass"]
    print(f"flow check {args.level}: {len(CHECKS) - len(failed)} passed, {len(failed)} failed")
    if args.expect_fail is not None:
        expected = args.expect_fail or CHECKS
        caught = [check for check in CHECKS if results[check] == "fail"]
        if sorted(caught) == sorted(expected) and sorted(failed) == sorted(expected):
            print(f"flow check {args.level}: failed on {', '.join(caught)}, as it must")
            return
        sys.exit(f"flow check {args.level}: expected faults found by {', '.join(expected)}; found by "
                 f"{', '.join(caught) or 'none'}, and {', '.join(sorted(set(failed) - set(caught))) or 'none'} "
                 f"could not run")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
