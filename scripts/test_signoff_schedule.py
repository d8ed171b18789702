import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
SCRIPT = SCRIPTS / "signoff_all.sh"

# elapsed seconds of each step in the release 1.4 run of 77051b4
DURATIONS = {
    "tile-layout": 88, "tile-signoff": 1286, "tile-views": 8,
    "tile-eco1-layout": 37, "tile-eco1-scope": 6, "tile-eco1-signoff": 1292, "tile-eco1-views": 7,
    "tile-spares-layout": 23, "tile-spares-signoff": 1276, "tile-spares-views": 7,
    "cluster-layout": 162, "cluster-signoff": 2713,
    "cluster-eco1-layout": 28, "cluster-eco1-signoff": 2725,
    "cluster-spares-layout": 119, "spare-reach": 12, "spare-reach-probe": 10, "cluster-spares-signoff": 3404,
    "flat-timing": 56, "flat-timing-flow-extraction": 59, "flat-clock": 19, "flat-clock-fast": 21,
    "flat-clock-flow-extraction": 22, "flat-clock-flow-extraction-fast": 27, "extraction-compare": 80,
    "layout-checks": 21, "power-report": 502, "ir-report": 9, "sim-reset-x": 2, "sim-scan-tile": 20,
    "sim-scan-cluster": 38, "sim-bist-cluster": 30,
    "eco1-flat-timing": 56, "eco1-flat-timing-flow-extraction": 64, "eco1-flat-clock": 22,
    "eco1-flat-clock-fast": 25, "eco1-flat-clock-flow-extraction": 23, "eco1-flat-clock-flow-extraction-fast": 28,
    "eco1-layout-checks": 20, "eco1-power-report": 521, "eco1-ir-report": 10, "eco1-sim-reset-x": 2,
    "eco1-sim-scan-tile": 22, "eco1-sim-scan-cluster": 35, "eco1-sim-bist-cluster": 31,
    "spares-flat-timing": 81, "spares-flat-timing-flow-extraction": 93, "spares-flat-clock": 26,
    "spares-flat-clock-fast": 30, "spares-flat-clock-flow-extraction": 28,
    "spares-flat-clock-flow-extraction-fast": 30, "spares-layout-checks": 20, "spares-power-report": 692,
    "spares-ir-report": 12, "spares-sim-reset-x": 3, "spares-sim-scan-tile": 28, "spares-sim-scan-cluster": 40,
    "spares-sim-bist-cluster": 41,
    "hand-off": 524, "hand-off-readback": 1383, "hand-off-eco1": 523, "eco1-hand-off-readback": 1435,
    "hand-off-spares": 678, "spares-hand-off-readback": 3836,
    # ECO 2, not yet run in a release run: its layout and scope proofs as in
    # its development run, the rest as the spares'
    "cluster-eco2-layout": 180, "eco2-scope": 10, "eco2-scope-probe": 10, "cluster-eco2-signoff": 3404,
    "eco2-flat-timing": 81, "eco2-flat-timing-flow-extraction": 93, "eco2-flat-clock": 26,
    "eco2-flat-clock-fast": 30, "eco2-flat-clock-flow-extraction": 28, "eco2-flat-clock-flow-extraction-fast": 30,
    "eco2-layout-checks": 20, "eco2-power-report": 692, "eco2-ir-report": 12, "eco2-sim-reset-x": 3,
    "eco2-sim-scan-tile": 28, "eco2-sim-scan-cluster": 40, "eco2-sim-bist-cluster": 41,
    "hand-off-eco2": 678, "eco2-hand-off-readback": 3836,
}

OWN_SCRIPTS = ["flat-timing", "flat-timing-flow-extraction", "flat-clock", "flat-clock-fast",
               "flat-clock-flow-extraction", "flat-clock-flow-extraction-fast", "layout-checks", "power-report",
               "ir-report", "sim-reset-x", "sim-scan-tile", "sim-scan-cluster", "sim-bist-cluster"]


def own_scripts(prefix, signoff, names=OWN_SCRIPTS):
    """A design's own scripts run one at a time after its top's sign-off,
    since they share their cell models and the IR report reads the power
    report's results."""
    names = [prefix + name for name in names]
    return {name: [signoff] + names[:index][-1:] for index, name in enumerate(names)}


# steps that must have ended before a step starts: the layouts, views and
# sign-off runs that its make rules and sign-off configuration read
NEEDS = {
    "tile-layout": [],
    "tile-signoff": ["tile-layout"],
    "tile-views": ["tile-signoff"],
    "cluster-layout": ["tile-views"],
    "cluster-signoff": ["cluster-layout"],
    "hand-off": ["cluster-signoff"],
    "hand-off-readback": ["hand-off"],
    "tile-eco1-layout": ["tile-layout"],
    "tile-eco1-scope": ["tile-eco1-layout"],
    "tile-eco1-signoff": ["tile-eco1-layout"],
    "tile-eco1-views": ["tile-eco1-signoff", "tile-views"],
    "cluster-eco1-layout": ["cluster-layout", "tile-eco1-views"],
    "cluster-eco1-signoff": ["cluster-eco1-layout"],
    "hand-off-eco1": ["cluster-eco1-signoff", "hand-off"],
    "eco1-hand-off-readback": ["hand-off-eco1"],
    "tile-spares-layout": ["tile-eco1-layout"],
    "tile-spares-signoff": ["tile-spares-layout"],
    "tile-spares-views": ["tile-spares-signoff", "tile-eco1-views"],
    "cluster-spares-layout": ["cluster-eco1-layout", "tile-spares-views"],
    "spare-reach": ["cluster-spares-layout"],
    "spare-reach-probe": ["cluster-spares-layout"],
    "cluster-spares-signoff": ["cluster-spares-layout"],
    "hand-off-spares": ["cluster-spares-signoff", "hand-off"],
    "spares-hand-off-readback": ["hand-off-spares"],
    "cluster-eco2-layout": ["cluster-spares-layout", "tile-spares-views"],
    "eco2-scope": ["cluster-eco2-layout"],
    "eco2-scope-probe": ["cluster-eco2-layout"],
    "cluster-eco2-signoff": ["cluster-eco2-layout"],
    "hand-off-eco2": ["cluster-eco2-signoff", "hand-off"],
    "eco2-hand-off-readback": ["hand-off-eco2"],
    "extraction-compare": ["cluster-signoff"],
    **own_scripts("", "cluster-signoff"),
    **own_scripts("eco1-", "cluster-eco1-signoff"),
    **own_scripts("spares-", "cluster-spares-signoff"),
    **own_scripts("eco2-", "cluster-eco2-signoff"),
}

TOPS = {"cluster-signoff", "cluster-eco1-signoff", "cluster-spares-signoff", "cluster-eco2-signoff"}
MAX_TOPS = 2
CORES = 15

# the longest make signoff run that the schedule may give
WALL_LIMIT_S = 4 * 3600

# A fake make and sign-off command take their step's name from the log that
# their output goes to, note when they start and end, and sleep for the
# step's time divided by the scale. The fake sleep divides the script's own
# polls by the scale too, but keeps them to 0.1 s or more, because shorter
# polls load the machine enough to slow the steps down.
FAKE_STEP = r"""#!/bin/bash
name=$(basename "$(readlink /proc/$$/fd/1)" .log)
echo "start $name $(date +%s.%N) $*" >> "$SCHEDULE_TRACE"
SLEEP "$(awk -v name="$name" -v scale="$SCHEDULE_SCALE" '$1 == name {printf "%.4f", $2 / scale}' \
  "$SCHEDULE_DURATIONS")"
echo "end $name $(date +%s.%N)" >> "$SCHEDULE_TRACE"
if grep -qxF "$name" "$SCHEDULE_FAIL"; then
  echo "$name: failed as asked"
  exit 1
fi
case $(basename "$0") in
  signoff) echo "SIGNOFF PASS $name: 0 passed";;
esac
"""

FAKE_SLEEP = r"""#!/bin/bash
exec SLEEP "$(awk -v seconds="$1" -v scale="$SCHEDULE_SCALE" \
  'BEGIN {wait = seconds / scale; printf "%.4f", wait < 0.1 ? 0.1 : wait}')"
"""


class Run:
    def __init__(self, returncode, output, steps, events, scale):
        self.returncode = returncode
        self.output = output
        self.steps = steps
        self.scale = scale
        self.start = {}
        self.end = {}
        self.jobs = {}
        for kind, name, time, *args in events:
            if kind == "start":
                self.start[name] = float(time)
                match = re.search(r"(?:^| )-j (\d+)", " ".join(args))
                if args[:1] == ["run"]:
                    self.jobs[name] = int(match.group(1)) if match else None
            else:
                self.end[name] = float(time)
        self.origin = min(self.start.values(), default=0)

    def seconds(self, time):
        return (time - self.origin) * self.scale

    def wall_s(self):
        return self.seconds(max(self.end.values()))

    def problems(self, needs):
        found = []
        names = set(needs)
        for name in sorted(names - set(self.start)):
            found.append(f"{name} never ran")
        for name in sorted(set(self.start) - names):
            found.append(f"{name} is not a known step")
        for name in sorted(set(self.start) - set(self.end)):
            found.append(f"{name} never ended")
        for name, inputs in needs.items():
            for needed in inputs:
                if name in self.start and needed in self.end and self.start[name] < self.end[needed]:
                    found.append(f"{name} started at {self.seconds(self.start[name]):.0f} s, before {needed} "
                                 f"ended at {self.seconds(self.end[needed]):.0f} s")
        for name, jobs in sorted(self.jobs.items()):
            if jobs is None:
                found.append(f"{name} runs the sign-off command without -j")
        runs = sorted(name for name in self.jobs if name in self.end)
        for name in runs:
            moment = self.start[name]
            alongside = [other for other in runs if self.start[other] <= moment < self.end[other]]
            tops = [other for other in alongside if other in TOPS]
            if len(tops) > MAX_TOPS:
                found.append(f"{len(tops)} top-level sign-off runs at {self.seconds(moment):.0f} s: {', '.join(tops)}")
            cores = sum(self.jobs[other] or 0 for other in alongside)
            if cores > CORES:
                found.append(f"sign-off runs take {cores} cores at {self.seconds(moment):.0f} s: {', '.join(alongside)}")
        return found


def run_schedule(script, durations, scale, fail=()):
    """Runs a copy of the script in a folder of its own with the fakes first
    on PATH, and returns what it printed, its steps file and the trace."""
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        (root / "scripts").mkdir()
        shutil.copy(script, root / "scripts" / "signoff_all.sh")
        fakes = root / "fakes"
        fakes.mkdir()
        for name, text in (("make", FAKE_STEP), ("signoff", FAKE_STEP), ("sleep", FAKE_SLEEP)):
            (fakes / name).write_text(text.replace("SLEEP", shutil.which("sleep")))
            (fakes / name).chmod(0o755)
        (root / "durations.txt").write_text("".join(f"{name} {seconds}\n" for name, seconds in durations.items()))
        (root / "fail.txt").write_text("".join(f"{name}\n" for name in fail))
        env = dict(os.environ, PATH=f"{fakes}:{os.environ['PATH']}", SCHEDULE_TRACE=str(root / "trace.txt"),
                   SCHEDULE_DURATIONS=str(root / "durations.txt"), SCHEDULE_FAIL=str(root / "fail.txt"),
                   SCHEDULE_SCALE=str(scale))
        timeout = 3 * sum(durations.values()) / scale + 60
        result = subprocess.run(["bash", "scripts/signoff_all.sh"], cwd=root, env=env, capture_output=True, text=True,
                                timeout=timeout)
        steps_file = root / "build" / "signoff-all" / "steps.txt"
        steps = steps_file.read_text().splitlines() if steps_file.is_file() else []
        trace = root / "trace.txt"
        events = [line.split() for line in trace.read_text().splitlines()] if trace.is_file() else []
    return Run(result.returncode, result.stdout + result.stderr, steps, events, scale)


def one_slow(name):
    return {other: 1500 if other == name else 10 for other in DURATIONS}


class Schedule(unittest.TestCase):
    def test_release_run_times(self):
        run = run_schedule(SCRIPT, DURATIONS, scale=400)
        print(f"\nsignoff_all.sh on the release 1.4 run's step times: {run.wall_s():.0f} s", file=sys.stderr)
        self.assertEqual(run.problems(NEEDS), [], run.output)
        self.assertLessEqual(run.wall_s(), WALL_LIMIT_S)

    def test_one_slow_input(self):
        # Each input in turn takes far longer than every other step, which
        # brings out a step that does not wait for it.
        inputs = sorted({needed for names in NEEDS.values() for needed in names})
        with ThreadPoolExecutor(max_workers=4) as pool:
            runs = dict(zip(inputs, pool.map(lambda name: run_schedule(SCRIPT, one_slow(name), scale=1000), inputs)))
        for name, run in runs.items():
            with self.subTest(slow=name):
                self.assertEqual(run.problems(NEEDS), [], run.output)

    def test_failed_steps(self):
        fail = ["tile-signoff", "eco1-power-report", "spares-hand-off-readback"]
        run = run_schedule(SCRIPT, DURATIONS, scale=3000, fail=fail)
        self.assertNotEqual(run.returncode, 0)
        self.assertEqual(sorted(line.split()[1] for line in run.steps), sorted(DURATIONS))
        self.assertEqual(sorted(line.split()[1] for line in run.steps if line.startswith("FAIL ")), sorted(fail))
        self.assertIn(f"{len(DURATIONS) - len(fail)} passed, {len(fail)} failed", run.output)


if __name__ == "__main__":
    unittest.main()
