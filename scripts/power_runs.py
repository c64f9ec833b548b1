import json
import os
import re
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor

from vt_mix import Netlist, NetlistError, STANDARD_CELL

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tests/netlist/power_dump_tb.sv"
POWER_SCRIPT = "scripts/idle_power.tcl"
SCOPE = "power_dump_tb/bench/dut"
CELL_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
GROUPS = CELL_GROUPS + ("Macro", "Total")
ANNOTATED_MIN_PCT = 95.0

# the tool's macro power against the same Liberty tables under the tool's own pin activity, which
# differ only by rounding, and against the dump's toggle counts, which may differ by an edge at
# either end of the window
TABLE_TOLERANCE = 1e-3
DUMP_TOLERANCE = 1e-2
DUMP_TOLERANCE_W = 5e-6

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<word>[^\s"(){}:;,\\]+)
  | (?P<symbol>[(){}:;,])
""", re.VERBOSE | re.DOTALL)
SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class PowerRunError(Exception):
    def __init__(self, failures):
        super().__init__("; ".join(failures))
        self.failures = failures


class LibertyError(Exception):
    pass


class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        if match.lastgroup == "string":
            tokens.append(("word", match.group()[1:-1]))
        elif match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group()))
        position = match.end()
    tokens.append(("end", ""))
    index = 0

    def take(expected=None):
        nonlocal index
        kind, value = tokens[index]
        if expected is not None and value != expected:
            raise LibertyError(f"{path}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value

    def body(group):
        while tokens[index][1] != "}":
            kind, name = take()
            if kind != "word":
                raise LibertyError(f"{path}: expected a name in {group.kind}, found {name!r}")
            if tokens[index][1] == ":":
                take()
                group.attributes[name] = take()[1]
            else:
                take("(")
                args = []
                while tokens[index][1] != ")":
                    kind, value = take()
                    if kind == "word":
                        args.append(value)
                    elif value != ",":
                        raise LibertyError(f"{path}: unexpected {value!r} in {name}()")
                take(")")
                if tokens[index][1] == "{":
                    take()
                    child = LibertyGroup(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                    continue
                group.attributes[name] = args
            if tokens[index][1] == ";":
                take()

    kind, name = take()
    if name != "library":
        raise LibertyError(f"{path}: no library group")
    take("(")
    library = LibertyGroup(name, [take()[1]])
    take(")")
    take("{")
    body(library)
    take("}")
    return library


def unit(text, base):
    match = re.fullmatch(rf"1([munpf]?){base}", text.strip(), re.IGNORECASE)
    if not match:
        raise LibertyError(f"unit {text!r} is not read")
    return SCALE[match.group(1).lower()]


class MacroModel:
    # leakage and the energy of one transition at each input of a macro, from a Liberty whose
    # tables do not vary with slew; anything else in its power groups is refused

    def __init__(self, library, cell, path):
        self.master = cell.args[0]
        self.path = path
        energy_unit = unit(library.attributes.get("voltage_unit", ""), "V") ** 2
        capacitance = library.attributes.get("capacitive_load_unit", [])
        if len(capacitance) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        energy_unit *= float(capacitance[0]) * unit(f"1{capacitance[1]}", "F")
        if cell.find("leakage_power") or "cell_leakage_power" not in cell.attributes:
            raise LibertyError(f"{path}: {self.master} has no single cell_leakage_power")
        self.leakage = float(cell.attributes["cell_leakage_power"]) * unit(
            library.attributes.get("leakage_power_unit", ""), "W")
        widths = {}
        for kind in library.find("type"):
            widths[kind.args[0]] = int(kind.attributes["bit_width"])
        self.energy = {}
        self.widths = {}
        self.clocks = []
        for pin in cell.find("pin") + cell.find("bus"):
            name = pin.args[0]
            if pin.find("pin"):
                raise LibertyError(f"{path}: pins inside bus {name} are not read")
            self.widths[name] = widths[pin.attributes["bus_type"]] if pin.kind == "bus" else 1
            if pin.attributes.get("clock") == "true":
                self.clocks.append(name)
            groups = pin.find("internal_power")
            if not groups:
                continue
            if pin.attributes.get("direction") != "input":
                raise LibertyError(f"{path}: internal power of the output {name} is not read")
            energies = []
            whens = []
            for group in groups:
                if "related_pin" in group.attributes:
                    raise LibertyError(f"{path}: internal power of {name} with a related pin is not read")
                per_edge = []
                for edge in ("rise_power", "fall_power"):
                    tables = group.find(edge)
                    if len(tables) != 1:
                        raise LibertyError(f"{path}: {name} has no single {edge}")
                    values = {float(value) for row in tables[0].attributes.get("values", [])
                              for value in row.split(",")}
                    if len(values) != 1:
                        raise LibertyError(f"{path}: {edge} of {name} varies with slew or load, which is not read")
                    per_edge.append(values.pop())
                energies.append(sum(per_edge) / 2 * energy_unit)
                whens.append(re.sub(r"[\s()]", "", group.attributes.get("when", "")))
            # conditions must split the states in two with the same energy, so the sum needs no duty
            complementary = len(whens) == 2 and all(whens) and ("!" + whens[0] == whens[1]
                                                                 or "!" + whens[1] == whens[0])
            if len(groups) > 1 and not (complementary and len(set(energies)) == 1):
                raise LibertyError(f"{path}: conditional internal power of {name} is not read")
            if len(groups) == 1 and whens[0]:
                raise LibertyError(f"{path}: conditional internal power of {name} is not read")
            self.energy[name] = energies[0]
        if not self.clocks:
            raise LibertyError(f"{path}: {self.master} has no clock pin")


def macro_models(paths):
    models = {}
    for path in paths:
        library = read_liberty(path)
        for cell in library.find("cell"):
            models[cell.args[0]] = MacroModel(library, cell, path)
    return models


def count_toggles(path, scope, instances):
    # transitions between 0 and 1 of every pin bit of each instance over a dump, by pin;
    # the first value of a bit is its start and is not counted
    wanted = scope.split("/")
    signals = {}
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and len(stack) == len(wanted) + 1 and stack[:-1] == wanted \
                    and stack[-1] in instances:
                signals.setdefault(words[3], []).append((stack[-1], words[4].split("[")[0], int(words[2])))
            elif words[0] == "$enddefinitions":
                break
        values = {}
        counts = dict.fromkeys(signals, 0)
        for line in dump:
            first = line[0]
            if first in "01xzXZ":
                code = line[1:].strip()
                if code not in counts:
                    continue
                value = first.lower()
                previous = values.get(code)
                if previous is not None and previous != value and previous in "01" and value in "01":
                    counts[code] += 1
                values[code] = value
            elif first in "bB":
                words = line[1:].split()
                if len(words) != 2 or words[1] not in counts:
                    continue
                code = words[1]
                width = signals[code][0][2]
                value = words[0].lower()
                if len(value) < width:
                    value = ("0" if value[0] == "1" else value[0]) * (width - len(value)) + value
                previous = values.get(code)
                if previous is not None:
                    counts[code] += sum(1 for old, new in zip(previous, value)
                                        if old != new and old in "01" and new in "01")
                values[code] = value
    toggles = {}
    for code, users in signals.items():
        for instance, pin, _ in users:
            toggles.setdefault(instance, {})[pin] = counts[code]
    return toggles


class MacroPower:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.clock_toggles = 0
        self.internal = 0.0
        self.leakage = 0.0
        self.switching = 0.0
        self.tool = None

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def add_arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; empty to estimate them from placement")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command for a netlist, before -f and --top")
    parser.add_argument("--pnr", required=True, help="layout tool command, before its Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--idle-run", default="+test=idle")
    parser.add_argument("--idle-window", default="idle_start_ns,idle_end_ns")
    parser.add_argument("--load-run", default="+test=workload")
    parser.add_argument("--load-window", default="steady_start_ns,steady_end_ns")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--design", default="design.json", help="design file whose bench runs and clock period are used")


def run(command, log_path, timeout, env=None):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT, env=env).returncode
    except subprocess.TimeoutExpired:
        return "timeout"
    except OSError as error:
        return str(error)


def figures(log_path):
    values = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


# the simulator may print its own summary after the bench's verdict, so the verdict is looked for
# among all lines rather than in the last one
def bench_passed(log_path):
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip()]
    return "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


class ToolReport:
    # the power table, the annotation counts and the macros of one report of the layout tool

    def __init__(self, log_path):
        self.groups = {}
        self.annotation = {}
        self.libraries = []
        self.macros = {}
        self.pins = {}
        self.unread = []
        self.done = False
        section = None
        with open(log_path) as log:
            for line in log:
                words = line.split()
                if line.startswith("idle_power: "):
                    section = line.strip()[len("idle_power: "):]
                    self.done = section == "done"
                elif section == "activity annotation" and len(words) == 2 and words[1].isdigit():
                    self.annotation[words[0]] = int(words[1])
                elif section == "power" and words and words[0] in GROUPS and len(words) >= 5:
                    self.groups[words[0]] = [float(value) for value in words[1:5]]
                elif section == "macro libraries" and len(words) == 1:
                    self.libraries.append(words[0])
                elif section == "macros" and len(words) == 5 and self.number(words[2:]):
                    self.macros[words[0]] = (words[1], *[float(value) for value in words[2:]])
                elif section == "macro pins" and len(words) == 4 and self.number(words[1:3]) and "/" in words[0]:
                    instance, pin = words[0].rsplit("/", 1)
                    self.pins.setdefault(instance, {})[pin] = float(words[1])
                elif section in ("macro libraries", "macros", "macro pins"):
                    self.unread.append(line.strip())

    @staticmethod
    def number(words):
        try:
            [float(word) for word in words]
        except ValueError:
            return False
        return True


def bench_run(design, plusargs):
    # the bench's own entry for a run, so that it keeps every plusarg that design.json gives it
    words = shlex.split(plusargs)
    for entry in design["bench"]["plusargs"]:
        if shlex.split(entry)[:len(words)] == words:
            return entry
    raise ValueError(f"the design file has no bench run that starts with {plusargs}")


class PowerRuns:
    # the testbench's idle and sustained runs on a netlist, dumped over their windows and
    # analyzed at the typical corner on a layout

    def __init__(self, args, script=POWER_SCRIPT):
        self.args = args
        self.script = script
        self.runs = {"idle": (args.idle_run, args.idle_window.split(",")),
                     "sustained": (args.load_run, args.load_window.split(","))}
        self.work = os.path.join(ROOT, args.work)
        self.windows = {}

    def prepare(self):
        args = self.args
        paths = [args.netlist, args.layout, HARNESS, self.script] + args.models + ([args.spef] if args.spef else [])
        with open(os.path.join(ROOT, args.design)) as handle:
            self.design = json.load(handle)
        try:
            self.runs = {name: (bench_run(self.design, plusargs), window) for name, (plusargs, window) in self.runs.items()}
        except ValueError as error:
            raise PowerRunError([f"FAIL, {error}"])
        paths += self.design["bench"]["files"]
        for path in paths:
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise PowerRunError([f"FAIL, {path} is missing"])
        try:
            netlist = Netlist(os.path.join(ROOT, args.netlist))
        except NetlistError as error:
            raise PowerRunError([f"FAIL, {error}"])
        self.vts = sorted({STANDARD_CELL.match(master).group(1) for master, _, _ in netlist.instances
                           if STANDARD_CELL.match(master)} - {"SRAM"} | {"R"})
        self.macro_masters = {name: master for master, name, _ in netlist.instances
                              if not STANDARD_CELL.match(master)}
        if not self.macro_masters:
            raise PowerRunError([f"FAIL, {args.netlist} has no macro"])
        self.period = self.design["clocks"][0]["period_ns"]
        os.makedirs(self.work, exist_ok=True)

    def simulate(self):
        args = self.args
        design = self.design

        # bench runs on the netlist, for the windows and the verdict
        bench_list = os.path.join(self.work, "bench.f")
        with open(bench_list, "w") as handle:
            handle.write("\n".join(design["bench"]["files"] + [args.netlist] + args.models) + "\n")
        dump_list = os.path.join(self.work, "dump.f")
        with open(dump_list, "w") as handle:
            handle.write("\n".join(design["bench"]["files"] + [HARNESS, args.netlist] + args.models) + "\n")
        simulator = shlex.split(args.sim)

        def bench(name):
            plusargs = shlex.split(self.runs[name][0]) + [f"+period_ns={self.period}"]
            log_path = os.path.join(self.work, f"{name}.log")
            status = run(simulator + ["-f", bench_list, "--top", design["bench"]["top"]] + plusargs, log_path,
                         args.timeout)
            return status, log_path

        failures = []
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(self.runs, pool.map(bench, self.runs)))
        self.bench_logs = {}
        for name, (status, log_path) in results.items():
            values = figures(log_path)
            start, end = self.runs[name][1]
            if status != 0 or not bench_passed(log_path):
                failures.append(f"{name} run ({self.runs[name][0]}) did not pass on the netlist, status {status}, "
                                f"see {log_path}")
            if start not in values or end not in values or values[end] <= values[start]:
                failures.append(f"{name} run printed no window {start} to {end}")
            else:
                self.windows[name] = (values[start], values[end])
            self.bench_logs[name] = log_path
        if failures:
            raise PowerRunError(failures)

        # the same runs again, dumping the block's nets over their windows
        def dump(name):
            plusargs = shlex.split(self.runs[name][0]) + [f"+period_ns={self.period}"]
            vcd = os.path.join(self.work, f"{name}.vcd")
            if os.path.exists(vcd):
                os.remove(vcd)
            start, end = self.windows[name]
            log_path = os.path.join(self.work, f"{name}_dump.log")
            status = run(simulator + ["-f", dump_list, "--top", "power_dump_tb"] + plusargs
                         + [f"+dump_file={vcd}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"], log_path,
                         args.timeout)
            with open(log_path) as log:
                dumped = any(line.startswith("DUMP ") for line in log)
            return status, dumped and os.path.isfile(vcd), log_path

        with ThreadPoolExecutor(max_workers=2) as pool:
            dumps = dict(zip(self.runs, pool.map(dump, self.runs)))
        for name, (status, dumped, log_path) in dumps.items():
            if status != 0 or not dumped:
                failures.append(f"{name} dump failed, status {status}, see {log_path}")
        if failures:
            raise PowerRunError(failures)

    def analyze(self):
        # power of each window at the typical corner
        args = self.args

        def power(name):
            env = dict(os.environ, POWER_DEF=args.layout, POWER_SPEF=args.spef, POWER_VTS=" ".join(self.vts),
                       POWER_VCD=os.path.join(self.work, f"{name}.vcd"), POWER_SCOPE=SCOPE,
                       POWER_THREADS=str(max(1, args.threads // 2)),
                       POWER_CLK_PERIOD=str(round(self.period * 1000)))
            log_path = os.path.join(self.work, f"{name}_power.log")
            status = run(shlex.split(args.pnr) + [self.script], log_path, args.timeout, env)
            return status, log_path

        with ThreadPoolExecutor(max_workers=2) as pool:
            reports = dict(zip(self.runs, pool.map(power, self.runs)))
        failures = []
        table = {}
        self.power_logs = {}
        self.tool_reports = {}
        for name, (status, log_path) in reports.items():
            self.power_logs[name] = log_path
            report = ToolReport(log_path)
            if status != 0 or not report.done or any(group not in report.groups for group in GROUPS):
                failures.append(f"{name} power report is missing or incomplete, status {status}, see {log_path}")
                continue
            failures += [f"{name} power report has an unread line {line!r}" for line in report.unread]
            pins = sum(report.annotation.values())
            unannotated = report.annotation.get("unannotated", pins)
            annotated_pct = 100.0 * (pins - unannotated) / pins if pins else 0.0
            if annotated_pct < ANNOTATED_MIN_PCT:
                failures.append(f"{name} dump gives the activity of {annotated_pct:.1f}% of the pins, "
                                f"under {ANNOTATED_MIN_PCT:.0f}%")
            table[name] = (report.groups, annotated_pct)
            self.tool_reports[name] = report
        if failures:
            raise PowerRunError(failures)
        self.macros = self.macro_power()
        return table

    def macro_power(self):
        # each macro from its Liberty and the toggles of its pins in the dump, beside the tool's own figure
        failures = []
        libraries = sorted({path for report in self.tool_reports.values() for path in report.libraries})
        try:
            models = macro_models(libraries)
        except (OSError, LibertyError, KeyError, ValueError, IndexError) as error:
            raise PowerRunError([f"macro Liberty unreadable: {error}"])
        self.macro_models = models
        self.tool_leaves_bus_pins = {}
        macros = {}
        for name, report in self.tool_reports.items():
            start, end = self.windows[name]
            seconds = (end - start) * 1e-9
            toggles = count_toggles(os.path.join(self.work, f"{name}.vcd"), SCOPE, set(self.macro_masters))
            rows = []
            failures += [f"{name}: the layout has a macro {instance} that the netlist lacks"
                         for instance in sorted(set(report.macros) - set(self.macro_masters))]
            for instance, master in sorted(self.macro_masters.items()):
                model = models.get(master)
                tool = report.macros.get(instance)
                counted = toggles.get(instance, {})
                activity = report.pins.get(instance, {})
                missing = [f"no Liberty of {master} among {' '.join(libraries) or 'no files'}"] if not model else []
                missing += ["no figure of the layout tool"] if not tool else []
                if model:
                    missing += [f"no pin {pin} in the dump" for pin in model.widths if pin not in counted]
                    missing += [f"no activity of {pin} from the layout tool" for pin in model.widths
                                if not any(key.split("[")[0] == pin for key in activity)]
                if tool and tool[0] != master:
                    missing.append(f"master {tool[0]} in the layout against {master} in the netlist")
                if missing:
                    failures.append(f"{name}: macro {instance} has {', '.join(missing)}")
                    continue
                row = MacroPower(instance, master)
                row.clock_toggles = sum(counted[pin] for pin in model.clocks)
                row.leakage = model.leakage
                row.switching = tool[2]
                row.internal = sum(model.energy[pin] * counted[pin] for pin in model.energy) / seconds
                row.tool = tool[1:]

                # the layout tool charges no internal power at bus pins, so its figure is matched with
                # and without them
                density = {pin: 0.0 for pin in model.widths}
                for key, value in activity.items():
                    density[key.split("[")[0]] += value
                single = [pin for pin in model.energy if model.widths[pin] == 1]
                full = sum(model.energy[pin] * density[pin] for pin in model.energy)
                partial = sum(model.energy[pin] * density[pin] for pin in single)
                if abs(tool[1] - full) <= TABLE_TOLERANCE * full:
                    charged = list(model.energy)
                elif abs(tool[1] - partial) <= TABLE_TOLERANCE * partial:
                    charged = single
                    self.tool_leaves_bus_pins[name] = self.tool_leaves_bus_pins.get(name, 0.0) + full - partial
                else:
                    failures.append(f"{name}: the layout tool gives {instance} {tool[1] * 1e3:.4f} mW of internal "
                                    f"power, its Liberty under the tool's activity {full * 1e3:.4f} mW")
                    continue
                ours = sum(model.energy[pin] * counted[pin] for pin in charged) / seconds
                if abs(tool[1] - ours) > max(DUMP_TOLERANCE * tool[1], DUMP_TOLERANCE_W):
                    failures.append(f"{name}: the layout tool gives {instance} {tool[1] * 1e3:.4f} mW of internal "
                                    f"power, the dump's toggles {ours * 1e3:.4f} mW on the same pins "
                                    f"({counted[model.clocks[0]]} toggles at {model.clocks[0]}, the tool "
                                    f"{density[model.clocks[0]] * seconds:.0f})")
                if abs(tool[3] - model.leakage) > TABLE_TOLERANCE * model.leakage:
                    failures.append(f"{name}: the layout tool gives {instance} {tool[3] * 1e6:.2f} uW of leakage, "
                                    f"its Liberty {model.leakage * 1e6:.2f} uW")
                rows.append(row)
            macros[name] = rows
        if failures:
            raise PowerRunError(failures)
        return macros
