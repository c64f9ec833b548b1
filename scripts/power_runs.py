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


class PowerRunError(Exception):
    def __init__(self, failures):
        super().__init__("; ".join(failures))
        self.failures = failures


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


def bench_passed(log_path):
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip()]
    return bool(lines) and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)


def power_groups(log_path):
    # the power table and the annotation counts of one report
    groups = {}
    annotation = {}
    section = None
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("idle_power: "):
                section = line.strip()[len("idle_power: "):]
                done = section == "done"
            elif section == "activity annotation" and len(words) == 2 and words[1].isdigit():
                annotation[words[0]] = int(words[1])
            elif section == "power" and words and words[0] in GROUPS and len(words) >= 5:
                groups[words[0]] = [float(value) for value in words[1:5]]
    return groups, annotation, done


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
        with open(os.path.join(ROOT, "design.json")) as handle:
            self.design = json.load(handle)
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
                       POWER_THREADS=str(max(1, args.threads // 2)))
            log_path = os.path.join(self.work, f"{name}_power.log")
            status = run(shlex.split(args.pnr) + [self.script], log_path, args.timeout, env)
            return status, log_path

        with ThreadPoolExecutor(max_workers=2) as pool:
            reports = dict(zip(self.runs, pool.map(power, self.runs)))
        failures = []
        table = {}
        self.power_logs = {}
        for name, (status, log_path) in reports.items():
            self.power_logs[name] = log_path
            groups, annotation, done = power_groups(log_path)
            if status != 0 or not done or any(group not in groups for group in GROUPS):
                failures.append(f"{name} power report is missing or incomplete, status {status}, see {log_path}")
                continue
            pins = sum(annotation.values())
            unannotated = annotation.get("unannotated", pins)
            annotated_pct = 100.0 * (pins - unannotated) / pins if pins else 0.0
            if annotated_pct < ANNOTATED_MIN_PCT:
                failures.append(f"{name} dump gives the activity of {annotated_pct:.1f}% of the pins, "
                                f"under {ANNOTATED_MIN_PCT:.0f}%")
            table[name] = (groups, annotated_pct)
        if failures:
            raise PowerRunError(failures)
        return table
