#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent

# STAGES
# The finish stage and the ECO rounds write the same final results. The first round starts from the routed
# database and each later one from the result of the round before.
ORDER = ["synth", "floorplan", "place", "cts", "route", "finish", "eco", "eco_2", "eco_3"]
PREVIOUS = {"floorplan": "synth", "place": "floorplan", "cts": "place", "route": "cts", "finish": "route",
            "eco": "route", "eco_2": "eco", "eco_3": "eco_2"}
GROUP = {"synth": 1, "floorplan": 2, "place": 3, "cts": 4, "route": 5, "finish": 6, "eco": 6, "eco_2": 6, "eco_3": 6}

# The slice reads the views of the placed partitions up to its placement, those of their trees for its own tree and
# route, and those of the routed partitions from then on (staged build).
VIEW_SET = {"synth": 0, "floorplan": 0, "place": 0, "cts": 1, "route": 1, "finish": 2, "eco": 2, "eco_2": 2, "eco_3": 2}

OUTPUTS = {
    1: ["results/1_*", "results/clock_period.txt", "results/mem*.json", "logs/1_*", "reports/synth_*"],
    2: ["results/2_*", "logs/2_*", "reports/2_*"],
    3: ["results/3_*", "logs/3_*", "reports/3_*"],
    4: ["results/4_*", "logs/4_*", "reports/4_*", "reports/cts_*"],
    5: ["results/5_*", "results/route.guide", "results/output_guide.mod", "results/updated_clks.sdc", "logs/5_*",
        "reports/5_*", "reports/grt_*", "reports/drt_*"],
    6: ["results/6_*", "results/eco_*", "logs/6_*", "reports/6_*", "reports/final_*", "reports/eco_*"],
}

# A stage counts as made only with all of these
MADE = {
    1: ["results/1_synth.odb", "results/1_synth.sdc"],
    2: ["results/2_floorplan.odb", "results/2_floorplan.sdc"],
    3: ["results/3_place.odb", "results/3_place.sdc"],
    4: ["results/4_cts.odb", "results/4_cts.sdc"],
    5: ["results/5_route.odb", "results/5_route.sdc"],
    6: ["results/6_final.odb", "results/6_final.sdc", "results/6_final.v", "results/6_final.def",
        "results/6_final.gds", "logs/6_report.log"],
}


# STAGE INPUTS
# A file named by one of these settings is read first by that stage. Every other file of the level's flow folders
# counts as read by synthesis.
def step_hooks(*steps):
    return [f"{when}_{step}_TCL" for step in steps for when in ("PRE", "POST")]


HOOKS = {
    "synth": ["SDC_FILE", "LEVEL_SDC", "MODE_SDCS", "LAYER_PARASITICS_FILE"],
    "floorplan": ["FOOTPRINT_TCL", "FOOTPRINT", "SIG_MAP_FILE", "IO_CONSTRAINTS", "PIN_ORDER_FILE", "FASTROUTE_TCL",
                  "MACRO_PLACEMENT_TCL", "MACRO_PLACEMENT", "TAPCELL_TCL", "PDN_TCL"]
                 + step_hooks("FLOORPLAN", "MACRO_PLACE", "PDN"),
    "place": step_hooks("GLOBAL_PLACE_SKIP_IO", "IO_PLACEMENT", "GLOBAL_PLACE", "RESIZE", "DETAIL_PLACE"),
    "cts": step_hooks("CTS") + ["SLICE_TRUNK_SCRIPTS"],
    "route": step_hooks("GLOBAL_ROUTE", "DETAIL_ROUTE", "FILLCELL"),
    "finish": step_hooks("DENSITY_FILL", "FINAL_REPORT") + ["FILL_CONFIG"],
}

# Settings given on the command line or in the environment key synthesis, the ECO's own (ECO_*) the ECO alone, and
# these the stage named here.
SETTING_STAGE = {"SLICE_TRUNK": "cts", "TRUNK_STAGE_LENGTH": "cts", "TRUNK_LANE_DEPTH": "cts",
                 "REGISTER_TREE_OFFSET": "cts", "REGISTER_TREE_WIRE_LAYER": "cts", "CLOCK_TRUNK_WIRE_RC": "cts",
                 "TOP_LEAF_SPREAD": "cts"}


def setting_stage(name):
    return "eco" if name.startswith("ECO_") else SETTING_STAGE.get(name, "synth")


# Scripts that the make rules run by name
RUN_SCRIPTS = {
    "flow/dir_slice/slice_global_route.tcl": "route",
    "flow/common/eco_extract.tcl": "eco",
    "flow/common/eco.tcl": "eco",
    "flow/common/eco_vt.tcl": "eco",
    "flow/dir_slice/slice_eco_fix.tcl": "eco_3",
}

# No stage reads it. The slice keys the views that it writes.
UNREAD = {"flow/common/partition_abstract.tcl"}

# The partition views that the slice reads, where they lie in the build folder. The GDS is read from finish on.
VIEW_SETTINGS = ["ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "SLOW_LIB_FILES", "FAST_LIB_FILES"]
GDS_SETTING = "ADDITIONAL_GDS"

# These settings name where files lie or pick what a target reads. The content behind them is keyed by itself or
# read by no stage, and the checkout's own path must not change a key.
NOT_KEYED = {"PROJECT_ROOT", "FLOW_HOME", "WORK_HOME", "DESIGN_CONFIG", "RTL_DIR", "PARTITION_BUILD", "SLICE", "COMMON",
             "PLATFORM_DIR", "SCRIPTS_DIR", "UTILS_DIR", "RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR",
             "ECO_INPUT", "ECO_VT_PASS", "ABSTRACT_LEF", "ABSTRACT_ODB", "FLAT_ODB", "FLAT_VERILOG"}

STAMP_FORMAT = "1"


def fail(message):
    print(f"stage_stamps: {message}", file=sys.stderr)
    sys.exit(2)


def digest_file(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return sha.hexdigest()


def label(path):
    path = Path(os.path.abspath(path))
    if path.is_relative_to(PROJECT_ROOT):
        return str(path.relative_to(PROJECT_ROOT))
    return str(path)


def command_output(command):
    try:
        done = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error.strerror}")
    if done.returncode != 0:
        fail(f"{' '.join(command)} failed:\n{done.stderr.strip()}")
    return done.stdout


# LEVEL SETTINGS
# The level's configuration is read by make itself, with the same command line and environment as the flow, so
# that every value is the one that ORFS will see. Of the environment only the settings that are read are printed.
def read_config(config, names):
    program = (f"STAGE_STAMPS_NAMES := {' '.join(sorted(names))}\n"
               "$(foreach name,$(.VARIABLES),$(if $(or $(filter file override command,$(firstword $(origin $(name)))),"
               "$(and $(filter environment,$(firstword $(origin $(name)))),$(filter $(name),$(STAGE_STAMPS_NAMES)))),"
               "$(info $(name)|$(origin $(name))|$($(name)))))\n"
               "stage-stamps-print: ; @:\n")
    environment = dict(os.environ)
    environment["MAKEFLAGS"] = " ".join(word for word in makeflags_words() if not word.startswith("--jobserver"))
    done = subprocess.run(["make", "--no-print-directory", "-f", str(config), "-f", "-", "stage-stamps-print"],
                          input=program, capture_output=True, text=True, env=environment)
    if done.returncode != 0:
        fail(f"cannot read {label(config)}:\n{done.stderr.strip()}")
    origins, values = {}, {}
    for line in done.stdout.splitlines():
        found = re.match(r"^([A-Za-z0-9_.]+)\|([a-z ]+)\|(.*)$", line)
        if found:
            origins[found.group(1)] = found.group(2)
            values[found.group(1)] = found.group(3).strip()
    if "DESIGN_NAME" not in values:
        fail(f"{label(config)} sets no DESIGN_NAME")
    return origins, values


def makeflags_words():
    return os.environ.get("MAKEFLAGS", "").split()


def dry_run():
    words = makeflags_words()
    return bool(words) and not words[0].startswith("-") and "n" in words[0]


def known_names(flow_home):
    names = set()
    variables = flow_home / "scripts" / "variables.yaml"
    try:
        text = variables.read_text()
    except OSError as error:
        fail(f"cannot read {variables}: {error.strerror}")
    names.update(re.findall(r"^([A-Z][A-Z0-9_]*):", text, re.MULTILINE))
    for path in (PROJECT_ROOT / "flow").rglob("*.tcl"):
        names.update(re.findall(r"env\(([A-Z][A-Z0-9_]*)\)", path.read_text()))
        names.update(re.findall(r"env_var_exists_and_non_empty ([A-Z][A-Z0-9_]*)", path.read_text()))
    return names


def settings(origins, values, names, given):
    """Settings from the command line or the environment that ORFS or the project's flow reads."""
    names = names | {name for name, origin in origins.items() if origin in ("file", "override")}
    chosen = {}
    for name in sorted(names - NOT_KEYED):
        origin = origins.get(name, "")
        if origin.startswith("command") or origin.startswith("environment"):
            chosen[name] = values[name]
    for setting in given:
        name, separator, value = setting.partition("=")
        if not separator:
            fail(f"setting '{setting}' is not NAME=VALUE")
        chosen[name] = value
    return chosen


# ORFS INSTALLATION
# The tools' version lines, the ORFS Makefile and scripts and the platform's files. The tools' binaries are not read.
def installation(flow_home, platform):
    sha = hashlib.sha256()
    tools = flow_home.parent / "tools" / "install"
    for tool, option in (("OpenROAD/bin/openroad", "-version"), ("yosys/bin/yosys", "-V")):
        program = tools / tool
        command = [str(program) if program.exists() else Path(tool).name, option]
        sha.update(command_output(command).encode())
    files = [flow_home / "Makefile"]
    for folder in (flow_home / "scripts", flow_home / "platforms" / platform):
        if not folder.is_dir():
            fail(f"{folder} not found")
        files += sorted(path for path in folder.rglob("*") if path.is_file())
    for path in files:
        sha.update(f"{path.relative_to(flow_home)} {digest_file(path)}\n".encode())
    return sha.hexdigest()


# FILES BY STAGE
def sourced_names(path, values):
    """Files that a Tcl script sources, by path or through a setting."""
    names = []
    for argument in re.findall(r"^\s*source\s+(\S+)", path.read_text(), re.MULTILINE):
        found = re.fullmatch(r"\$::env\(([A-Z0-9_]+)\)", argument)
        if found:
            names += values.get(found.group(1), "").split()
        else:
            names.append(argument)
    return names


def level_files(level, values):
    flow = PROJECT_ROOT / "flow"
    candidates = [flow / "flow.mk", *sorted((flow / "common").iterdir()), *sorted((flow / f"dir_{level}").iterdir()),
                  *sorted((flow / "constraints").glob(f"dir_{level}.*"))]
    if level == "slice":
        candidates.append(flow / "slice.mk")
    stage_of = {}
    for path in candidates:
        name = label(path)
        if name not in UNREAD and path.is_file():
            stage_of[name] = None
    for name, stage in RUN_SCRIPTS.items():
        if name in stage_of:
            stage_of[name] = stage
        elif (PROJECT_ROOT / name).parent in [path.parent for path in candidates]:
            fail(f"{name} is missing")
    for stage in reversed(ORDER):
        for setting in HOOKS.get(stage, []):
            for value in values.get(setting, "").split():
                name = label(PROJECT_ROOT / value)
                if name in stage_of:
                    stage_of[name] = stage
                elif not Path(value).is_absolute() or Path(value).is_relative_to(PROJECT_ROOT):
                    fail(f"{setting} names {value}, which is missing")

    # A sourced file is read no later than the script that sources it.
    changed = True
    while changed:
        changed = False
        for name, stage in list(stage_of.items()):
            if stage is None or not name.endswith(".tcl"):
                continue
            for sourced in sourced_names(PROJECT_ROOT / name, values):
                for other, other_stage in stage_of.items():
                    if sourced.endswith(other):
                        if other_stage is None or ORDER.index(other_stage) > ORDER.index(stage):
                            stage_of[other] = stage
                            changed = True

    by_stage = {stage: [] for stage in ORDER}
    for name, stage in sorted(stage_of.items()):
        by_stage[stage or "synth"].append(PROJECT_ROOT / name)
    for path in values.get("VERILOG_FILES", "").split():
        by_stage["synth"].append(Path(path))
    if not values.get("VERILOG_FILES"):
        fail(f"dir_{level} names no RTL")
    return by_stage


def view_files(values, build_dir, stage):
    names = VIEW_SETTINGS + ([GDS_SETTING] if VIEW_SET[stage] == 2 else [])
    roots = (str(PROJECT_ROOT) + os.sep, str(build_dir) + os.sep, str(build_dir.resolve()) + os.sep)
    views = []
    for setting in names:
        for value in values.get(setting, "").split():
            if value.startswith(roots) and value not in views:
                views.append(value)
    return views


class Level:
    def __init__(self, arguments):
        self.name = arguments.level
        self.design = f"dir_{self.name}"
        self.build_dir = Path(os.path.abspath(arguments.build_dir))
        self.work_home = self.build_dir / self.design
        self.stamps = self.work_home / "stamps"
        self.flow_home = Path(arguments.flow_home)
        config = PROJECT_ROOT / "flow" / self.design / "config.mk"
        if not config.is_file():
            fail(f"no configuration for level '{self.name}' ({label(config)})")
        names = known_names(self.flow_home)
        self.origins, self.values = read_config(config, names)
        self.platform = self.values.get("PLATFORM", "asap7")
        self.settings = settings(self.origins, self.values, names, arguments.setting)
        self.files = level_files(self.name, self.values)
        self.installation = None

    def folder(self, kind):
        return self.work_home / kind / self.platform / self.design / "base"

    def outputs(self, group):
        found = []
        for pattern in OUTPUTS[group]:
            kind, name = pattern.split("/")
            found += [Path(path) for path in glob.glob(str(self.folder(kind) / name))]
        return found

    def made(self, stage):
        for pattern in MADE[GROUP[stage]]:
            kind, name = pattern.split("/")
            if not (self.folder(kind) / name).is_file():
                return False
        return True

    # KEYS
    # A key chains the key of the stage before with the content of what the stage reads: every file of its own,
    # synthesis also the RTL, the settings and the ORFS installation, the slice also the partition views.
    def inputs(self, stage, previous_key, views=True):
        entries = [["format", STAMP_FORMAT], ["stage", stage]]
        if stage in PREVIOUS:
            entries.append(["previous", previous_key])
        for path in self.files[stage]:
            entries.append([f"file {label(path)}", digest_file(path)])
        for name, value in self.settings.items():
            if stage == setting_stage(name):
                entries.append([f"setting {name}", value])
        if stage == "synth":
            if self.installation is None:
                self.installation = installation(self.flow_home, self.platform)
            entries.append(["orfs", self.installation])
        for path in view_files(self.values, self.build_dir, stage) if views else []:
            entries.append([f"view {label(path)}", digest_file(path)])
        return entries

    def read_stamp(self, stage):
        path = self.stamps / f"{stage}.json"
        if not path.exists():
            return None
        try:
            stamp = json.loads(path.read_text())
            if not isinstance(stamp["key"], str) or not isinstance(stamp["inputs"], list):
                raise ValueError
        except (OSError, ValueError, KeyError, TypeError):
            fail(f"cannot read {path}; remove it to rebuild the stage")
        return stamp

    def write_stamp(self, stage, entries):
        self.stamps.mkdir(parents=True, exist_ok=True)
        path = self.stamps / f"{stage}.json"
        temporary = path.with_suffix(".new")
        lines = ",\n".join(f"  {json.dumps(entry)}" for entry in entries)
        temporary.write_text(f'{{"key": "{key_of(entries)}",\n "inputs": [\n{lines}\n ]}}\n')
        temporary.replace(path)

    def forget(self, stages):
        for stage in stages:
            path = self.stamps / f"{stage}.json"
            if path.exists() and not dry_run():
                path.unlink()


def key_of(entries):
    return hashlib.sha256(json.dumps(entries).encode()).hexdigest()


def chain(stage):
    stages = [stage]
    while stages[0] in PREVIOUS:
        stages.insert(0, PREVIOUS[stages[0]])
    return stages


def differences(recorded, entries):
    old = dict(map(tuple, recorded))
    new = dict(map(tuple, entries))
    names = [name for name in new if old.get(name) != new[name]] + [name for name in old if name not in new]
    names = [name for name in names if name != "previous"] or ["the stage before"]
    shown = ", ".join(names[:2])
    return shown + (f" and {len(names) - 2} more" if len(names) > 2 else "")


# CHECKS
def check(level, target, views_in_place=None):
    """Each stage of the target's chain as (stage, entries, state), state being current, changed or missing. A current
    stage that read another view set than the one in place is checked on the views that it was made with. Stages
    from the first one that is not current on are keyed on the views in place, which they will be made with."""
    if views_in_place is None:
        views_in_place = VIEW_SET[target]
    results = []
    previous_key = ""
    remade = False
    for stage in chain(target):
        stamp = level.read_stamp(stage)
        earlier_views = VIEW_SET[stage] != views_in_place and not remade and stamp is not None
        entries = level.inputs(stage, previous_key, views=not earlier_views)
        if earlier_views:
            entries += [entry for entry in stamp["inputs"] if entry[0].startswith("view ")]
        if stamp is None:
            state = "missing"
        elif stamp["key"] != key_of(entries):
            state = "changed " + differences(stamp["inputs"], entries)
        elif not level.made(stage):
            state = "changed, results missing"
        else:
            state = "current"
        if state != "current":
            if earlier_views:
                entries = level.inputs(stage, previous_key)
            remade = True
        results.append((stage, entries, state))
        previous_key = key_of(entries)
    return results


def later(stage):
    """Stages whose results go with this stage's."""
    return [other for other in ORDER if ORDER.index(other) >= ORDER.index(stage)]


def remove(level, stage):
    stages = later(stage)
    # A new ECO round replaces the final results but leaves the record of finish, which accepts them.
    if stage == "eco":
        stages = ["eco", "eco_2", "eco_3"]
    groups = sorted({GROUP[other] for other in stages})
    files = [path for group in groups for path in level.outputs(group)]
    if files:
        action = "would remove" if dry_run() else "removing"
        print(f"{level.design} {stage}: {action} the results of {', '.join(stages)} ({len(files)} files)")
    if not dry_run():
        for path in files:
            path.unlink()
    level.forget(stages)


def bring_forward(level, stages):
    """New dates for the stages' results, in stage order and within a stage in their own order, all in the past."""
    files = []
    for stage in stages:
        files += sorted(level.outputs(GROUP[stage]), key=lambda path: path.stat().st_mtime_ns)
    if dry_run():
        return
    now = time.time_ns()
    for index, path in enumerate(files):
        moment = now - (len(files) - index) * 1_000_000
        os.utime(path, ns=(moment, moment))


def run_command(command):
    if not command:
        fail("no command given after --")
    return subprocess.run(command, close_fds=False).returncode


# COMMANDS
# run: the ORFS stage targets rebuild on file dates. Current stages get new dates, the first stage that is not
# current and every later one lose their results, and ORFS makes them again. Each stage that the command made is
# recorded, even when the command fails later on.
def run_by_date(level, target, command):
    states = check(level, target)
    current = []
    for stage, entries, state in states:
        if state != "current":
            break
        current.append(stage)
    if current:
        print(f"{level.design} {', '.join(current)}: current")
    if len(current) < len(states):
        stage, entries, state = states[len(current)]
        print(f"{level.design} {stage}: {state}")
        remove(level, stage)
    if target == "finish" and level.read_stamp("eco") is not None and "finish" in current:
        print(f"{level.design} finish: the results are those of the ECO stage")
    bring_forward(level, current)
    status = run_command(command)
    if not dry_run():
        for stage, entries, state in states:
            if level.made(stage):
                level.write_stamp(stage, entries)
    return status


# run --by-name: steps that ORFS runs without looking at dates. The stages before the target must be current; the
# target runs only when it is not.
def run_by_name(level, target, command):
    states = check(level, target)
    for stage, entries, state in states[:-1]:
        if state != "current":
            fail(f"{level.design} {stage} is not current ({state}); make it before {target}")
    stage, entries, state = states[-1]
    if state == "current":
        note = " (a later ECO round followed it)" if stage in ("eco", "eco_2") and level.read_stamp(ORDER[ORDER.index(stage) + 1]) else ""
        print(f"{level.design} {stage}: current{note}, not run again")
        return 0
    print(f"{level.design} {stage}: {state}")
    # A later round starts from the results of the round before, which must still be in place.
    if stage in ("eco_2", "eco_3"):
        if any(level.read_stamp(other) is not None for other in later(stage)):
            fail(f"{level.design} holds the result of another {stage} ECO round or a later one; run the first round"
                 " again before it")
    else:
        remove(level, stage)
    status = run_command(command)
    if status == 0 and not dry_run():
        if not level.made(stage):
            fail(f"{level.design} {stage} finished without its results")
        level.write_stamp(stage, entries)
    return status


# stamp: records the results in place as current, for a build made before stamps or by hand.
def stamp(level, targets):
    for target in targets:
        for stage, entries, state in check(level, target):
            if state == "current":
                continue
            if not level.made(stage):
                fail(f"{level.design} {stage} has no results to record")
            print(f"{level.design} {stage}: recorded ({state})")
            if not dry_run():
                level.write_stamp(stage, entries)


def show(level):
    for target in ORDER:
        if level.read_stamp(target) is None:
            print(f"{level.design} {target}: missing")
            continue
        stage, entries, state = check(level, target, views_in_place=-1)[-1]
        print(f"{level.design} {stage}: {state}")


def main():
    parser = argparse.ArgumentParser(description="Content keys of the flow's stages.")
    parser.add_argument("--level", required=True, choices=["bank", "overflow", "slice"])
    parser.add_argument("--build-dir", default=str(PROJECT_ROOT / "build"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the make rules pass to ORFS")
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("run", help="check, run the command after --, record")
    run.add_argument("--by-name", action="store_true")
    run.add_argument("stage", choices=ORDER)
    run.add_argument("command", nargs=argparse.REMAINDER)
    record = commands.add_parser("stamp", help="record the results in place")
    record.add_argument("stages", nargs="+", choices=ORDER)
    drop = commands.add_parser("forget", help="drop the records of stages")
    drop.add_argument("stages", nargs="+", choices=ORDER)
    commands.add_parser("show", help="print the state of every stage")
    arguments = parser.parse_args()

    level = Level(arguments)
    if arguments.action == "run":
        command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
        if arguments.by_name:
            sys.exit(run_by_name(level, arguments.stage, command))
        if arguments.stage not in ORDER[:6]:
            fail(f"{arguments.stage} is run by name")
        sys.exit(run_by_date(level, arguments.stage, command))
    if arguments.action == "stamp":
        stamp(level, arguments.stages)
    elif arguments.action == "forget":
        level.forget(arguments.stages)
    else:
        show(level)


if __name__ == "__main__":
    main()
