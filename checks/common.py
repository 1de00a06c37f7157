# ============================================================================
# common.py
# Paths, tool runs and verdicts shared by the checks
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)

LANE_INSTANCES = [f"u_lane_{index}" for index in range(8)]

# Fill and decap are CORE SPACER in the kit's LEF, and taps CORE WELLTAP
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------


class Cannot(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.results = 0

    def figure(self, name, value, unit):
        print(f"FIGURE {name} {value:.2f} {unit}", flush=True)

    def limit(self, passed, text):
        self.results += 1
        if not passed:
            self.failures.append(text)
        print(f"{'PASS' if passed else 'FAIL'} {self.name}: {text}", flush=True)

    def finish(self):
        if self.results == 0:
            self.stop("no figure was judged")
        sys.exit(1 if self.failures else 0)

    def stop(self, message):
        print(f"FAIL {self.name}: cannot run, {message}", flush=True)
        sys.exit(2)


def limit_text(value, target, unit):
    if value == target:
        return f"{value:g} {unit} (the specification's target)"
    return f"{value:g} {unit} (given, the specification's target is {target:g} {unit})"


def run_check(name, body):
    """Run body(check), turning every failure to run into a FAIL line."""
    check = Check(name)
    try:
        body(check)
    except Cannot as error:
        check.stop(str(error))
    except Exception as error:
        check.stop(f"{type(error).__name__}: {error}")
    check.finish()


# ----------------------------------------------------------------------------
# Arguments and paths
# ----------------------------------------------------------------------------


def add_common_arguments(parser):
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder of the flow (default: the repository's build/)")
    parser.add_argument("--work", default=None,
                        help="folder for logs and dumps (default: a new temporary folder)")


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def database(arguments, level):
    given = getattr(arguments, f"{level.split('_')[1]}_odb", None)
    return given or os.path.join(results(arguments.build, level), f"{arguments.stage}.odb")


def add_database_arguments(parser, levels):
    parser.add_argument("--stage", default="6_final", help="database stem (default 6_final)")
    for level in levels:
        parser.add_argument(f"--{level.split('_')[1]}-odb", help=f"another database of {level}")


def work_folder(arguments, check):
    if arguments.work:
        folder = os.path.join(arguments.work, check)
        os.makedirs(folder, exist_ok=True)
        return folder
    return tempfile.mkdtemp(prefix=f"bf_{check}_")


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise Cannot(f"no {what} ({path})")
    return os.path.abspath(path)


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------


def run_tool(command, log, environment=None, timeout=3600):
    """Run a tool into its log. Returns the log's text, or raises Cannot."""
    tool = command[0]
    if not any(os.access(os.path.join(folder, tool), os.X_OK)
               for folder in os.environ.get("PATH", "").split(os.pathsep)):
        raise Cannot(f"{tool} is not on the PATH")
    merged = dict(os.environ)
    merged.update(environment or {})
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                 env=merged, timeout=timeout, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        raise Cannot(f"{tool} timed out after {timeout} s, see {log}")
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if re.match(r"^\[?ERROR|^Error", line)]
    if run.returncode != 0:
        cause = errors[0] if errors else "\n".join(text.splitlines()[-3:])
        raise Cannot(f"{tool} exited with {run.returncode}, see {log}\n{cause}")
    if errors:
        raise Cannot(f"{tool} reported an error, see {log}\n{errors[0]}")
    return text


def openroad(script, log, environment, timeout=3600):
    return run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                    log, environment, timeout)


def sta(script, log, environment, timeout=3600):
    return run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                    log, environment, timeout)


def figures(text, source):
    """FIGURE lines of a tool's log as {name: value}."""
    found = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Cannot(f"unparsed line in {source}: {line}")
        try:
            found[fields[1]] = float(fields[2])
        except ValueError:
            raise Cannot(f"unparsed value in {source}: {line}")
    return found


def flow_variables(config, names, work, extra=()):
    """Variables of an ORFS configuration, as the flow's make resolves them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise Cannot("FLOW_HOME is not set to an ORFS flow folder")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home, "-f",
               os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG={config}",
               f"WORK_HOME={work}", f"FLOORPLAN_DIR={work}", *extra,
               *[f"print-{name}" for name in names]]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=120,
                             stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        raise Cannot(f"make timed out reading {config}")
    if run.returncode != 0:
        raise Cannot(f"make could not read {config}: {run.stderr.strip()[-300:]}")
    values = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(\w+):\s*(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise Cannot(f"{config} sets no {', '.join(missing)}")
    return values


# ----------------------------------------------------------------------------
# Layout dump
# ----------------------------------------------------------------------------


def read_layout(odb, work, stem):
    """Die, core and every instance of a database, in um."""
    need_file(odb, "database")
    dump = os.path.join(work, f"{stem}.dump")
    openroad(os.path.join(CHECKS, "layout_dump.tcl"), os.path.join(work, f"{stem}.log"),
             {"CHECK_ODB": odb, "CHECK_DUMP": dump}, timeout=1200)
    if not os.path.isfile(dump):
        raise Cannot(f"openroad wrote no dump of {odb}")
    layout = {"instances": [], "odb": odb}
    complete = False
    for line in open(dump):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind in ("die", "core") and len(fields) == 5:
                layout[kind] = [float(value) for value in fields[1:5]]
            elif kind == "inst" and len(fields) == 8:
                master, master_type, status = fields[1:4]
                layout["instances"].append({
                    "master": master, "type": master_type, "status": status,
                    "box": [float(value) for value in fields[4:8]]})
            elif kind == "name" and len(fields) == 2 and layout["instances"]:
                layout["instances"][-1]["name"] = fields[1]
            elif kind == "end" and len(fields) == 1:
                complete = True
            else:
                raise ValueError
        except ValueError:
            raise Cannot(f"unparsed line in {dump}: {line.strip()}")
    if not complete or "die" not in layout or "core" not in layout:
        raise Cannot(f"incomplete dump of {odb}")
    if any("name" not in instance for instance in layout["instances"]):
        raise Cannot(f"an instance without a name in {dump}")
    return layout


def is_standard_cell(instance):
    return instance["type"].startswith("CORE") and instance["type"] not in PHYSICAL_ONLY


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])
