import concurrent.futures
import glob
import os
import re
import subprocess
import tomllib

KIT_CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_VTS = ("RVT", "LVT", "SLVT")
MACRO_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


class Unreadable(Exception):
    pass


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


# The kit ships a second SIMPLE_RVT_FF file (250407) beside the one the platform uses, so the
# files are named by their release date, as the platform names them.
def kit_liberty(corner):
    folder = os.path.join(flow_home(), "platforms", "asap7", "lib", "NLDM")
    dates = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
    files = []
    for group in KIT_CELL_GROUPS:
        for vt in KIT_VTS:
            files.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{dates[group]}.lib"
                                      + ("" if group == "SEQ" else ".gz")))
    return files


def macro_liberty():
    folder = os.path.join(flow_home(), "platforms", "asap7", "lib", "NLDM")
    return [os.path.join(folder, f"{master}.lib") for master in MACRO_MASTERS]


def corner_argument(text):
    """NAME or NAME=PATTERN[,PATTERN...]; a bare name takes the kit's files for that corner."""
    name, _, patterns = text.partition("=")
    if not patterns:
        files = kit_liberty(name)
    else:
        files = []
        for pattern in patterns.split(","):
            found = sorted(glob.glob(os.path.expandvars(pattern)))
            if not found:
                raise Unreadable(f"corner {name}: nothing matches {pattern}")
            files += found
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Unreadable(f"corner {name}: no Liberty file {missing[0]}")
    return name, files


def is_physical(master_type):
    return master_type in PHYSICAL_TYPES or master_type.startswith("ENDCAP")


# Instances are counted by master, and apart where their name matches the pattern.
def inventory_tcl(database, tamper, pattern="^$"):
    tamper_line = f"source {{{tamper}}}" if tamper else ""
    return f"""read_db {{{database}}}
{tamper_line}
set block [ord::get_db_block]
set counts [dict create]
set matched [dict create]
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  dict incr counts $master
  if {{[regexp {{{pattern}}} [$inst getName]]}} {{
    dict incr matched $master
  }}
}}
dict for {{name count}} $counts {{
  set master [[ord::get_db] findMaster $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set named [expr {{[dict exists $matched $name] ? [dict get $matched $name] : 0}}]
  puts "master\t$name\t$count\t$named\t$width\t$height\t[$master getType]"
}}
set core [$block getCoreArea]
set die [$block getDieArea]
puts "core\t[ord::dbu_to_microns [$core xMin]]\t[ord::dbu_to_microns [$core yMin]]\t[ord::dbu_to_microns [$core xMax]]\t[ord::dbu_to_microns [$core yMax]]"
puts "die\t[ord::dbu_to_microns [$die xMin]]\t[ord::dbu_to_microns [$die yMin]]\t[ord::dbu_to_microns [$die xMax]]\t[ord::dbu_to_microns [$die yMax]]"
"""


def masters(rows):
    found = []
    for row in records(rows, "master"):
        if len(row) != 6:
            raise Unreadable(f"inventory line {row} has {len(row)} fields")
        name, count, named, width, height, kind = row
        found.append({"name": name, "count": int(number(count, name)), "named": int(number(named, name)),
                      "area": number(width, name) * number(height, name), "type": kind})
    if not found:
        raise Unreadable("the database holds no instances")
    return found


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{what} {path} is missing or empty")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def read_corners_tcl(corners, macro_files):
    lines = [f"define_corners {' '.join(name for name, _ in corners)}"]
    for name, files in corners:
        for path in list(files) + list(macro_files):
            lines.append(f"read_liberty -corner {name} {{{path}}}")
    return "\n".join(lines)


def run(script, folder, name, threads, timeout=7200):
    """Runs openroad on the script and returns the lines that it printed with a tab."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{name}.tcl")
    log = os.path.join(folder, f"{name}.log")
    with open(path, "w") as handle:
        handle.write(script)
        handle.write("\nputs \"session\\tdone\"\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", path]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad ran over {timeout} s, see {log}") from None
    except FileNotFoundError:
        raise Unreadable("openroad is not on the path") from None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors or "session\tdone" not in lines:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise Unreadable(f"openroad session {name} failed ({detail}), see {log}")
    return [line.split("\t") for line in lines if "\t" in line]


def run_many(jobs, threads):
    """Runs (script, folder, name) sessions side by side, one thread each, at most threads at once."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        futures = [pool.submit(run, script, folder, name, 1) for script, folder, name in jobs]
        return [future.result() for future in futures]


# One mode at one corner. The SRAM views are typical-only and are read at every corner. Without
# SPEF the wires are estimated from placement, the clock on M5 as the tree was built.
def timing_tcl(database, tamper, liberty_files, sdc, spef=None):
    lines = [f"read_db {{{database}}}"]
    if tamper:
        lines.append(f"source {{{tamper}}}")
    lines += [f"read_liberty {{{path}}}" for path in liberty_files]
    # The port budgets count from the built tree's mean arrival, as in the flow after the tree.
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {{{sdc}}}")
    lines.append("set_propagated_clock [all_clocks]")
    if spef:
        lines.append(f"read_spef {{{spef}}}")
    else:
        lines.append(f"source {{{os.path.join(flow_home(), 'platforms', 'asap7', 'setRC.tcl')}}}")
        lines.append("set_wire_rc -clock -layer M5")
        lines.append("estimate_parasitics -placement")
    return "\n".join(lines) + "\n"


def records(rows, tag):
    return [row[1:] for row in rows if row[0] == tag]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{what}: cannot read {text!r} as a number") from None


def print_table(headers, rows, handle=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in cells)) if cells else len(str(header))
              for index, header in enumerate(headers)]
    lines = ["  ".join(str(header).ljust(width) for header, width in zip(headers, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells]
    print("\n".join(lines), file=handle)


# limits
def goal_bounds(path, figure):
    try:
        with open(path, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"limits {path}: {error}") from None
    for goal in goals:
        if goal.get("figure") == figure and "min" in goal and "max" in goal:
            return float(goal["min"]), float(goal["max"])
    raise Unreadable(f"limits {path} have no goal {figure} with a min and a max")


# Rows of the pending list whose key has no colon are the project's own, and sign-off leaves them
# alone. A check takes the rows named after it (outline_die_aspect for the outline check) and
# judges them as sign-off judges its own: a listed miss stays open, and a listed pass is a stale row
# that fails the check, as does a row that names no figure of the check.
class PendingRows:
    def __init__(self, path, check):
        self.prefix = check + "_"
        self.rows = {}
        self.judged = set()
        self.open = []
        self.notes = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"pending list {path}: {error}") from None
        for line in lines:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0] or not words[0].startswith(self.prefix):
                continue
            if len(words) < 2:
                raise Unreadable(f"pending row {words[0]} gives no figure or cause")
            self.rows[words[0]] = words[1].strip()

    def key(self, figure):
        return self.prefix + re.sub(r"[^a-z0-9]+", "_", figure.lower()).strip("_")

    def judge(self, figure, passed):
        """The result word for one figure and whether it fails the check."""
        key = self.key(figure)
        self.judged.add(key)
        listed = key in self.rows
        if passed and listed:
            self.notes.append(f"stale pending row {key}: the figure passes, so the row must go")
            return "FAIL, stale row", True
        if passed:
            return "pass", False
        if listed:
            self.open.append(key)
            self.notes.append(f"pending {key}: {self.rows[key]}")
            return "FAIL, pending", False
        return "FAIL", True

    def unknown(self):
        """Rows named after the check that name none of its figures, each a failure."""
        keys = sorted(set(self.rows) - self.judged)
        self.notes += [f"pending row {key} names no figure of this check" for key in keys]
        return keys
