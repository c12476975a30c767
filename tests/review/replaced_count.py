#!/usr/bin/env python3
"""Peak reports replaced before their grant, against the interface manual's rules, on the top's RTL.

Every search's report waits until the report FIFO grants or drops it at an edge, a later search takes its
place, or the clamps engage or the region is reset. A replaced or dropped report counts in ACQ_STATUS[15:8],
saturating at 255 until the region's reset. The stimulus is planned on the reference model. The rules are
applied to the design's own edges, and the model's read responses and peak reports that differ are listed.
"""
import argparse
import copy
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/cases"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases as cases  # noqa: E402
from scan_shift import KIT_FILES  # noqa: E402

PEAK = cases.bsp_model.PEAK
TARGET = (0x0800, 0x2000)
WINDOW = (254, 255, 256, 257)

# wrong copies: (file, text, replacement)
COPIES = {
    "replaced_uncounted": ("rtl/acq_peak_report.sv", "assign replaced = pk_req && !pk_grant && (pk_drop || load);",
                           "assign replaced = pk_req && !pk_grant && pk_drop;"),
    "drops_wrap": ("rtl/acq_peak_report.sv", "if (replaced && st_peak_drops != 8'hff)", "if (replaced)"),
    "clamp_open": ("rtl/bsp_top.sv", "    .a(region_peak_drops),\n    .enable(clamp_release),",
                   "    .a(region_peak_drops),\n    .enable(1'b1),"),
}


class Fail(Exception):
    pass


# stimulus

class Plan:
    def __init__(self, rng):
        self.run = cases.Run("replaced_count")
        self.model = self.run.model
        self.feed = cases.Feed(rng, TARGET)
        self.feed.ready = 1
        self.actions = {}

    @property
    def now(self):
        return self.run.now

    def step(self, address=None):
        """One edge; a read whose header enters at the next edge where asked and the port is free."""
        if self.now in self.actions:
            self.actions.pop(self.now)(self)
        if address is not None and self.feed.peek() is None:
            self.feed.edge(self.run, 0x8000 | address)
            return True
        self.feed.edge(self.run)
        return False

    def starve(self):
        """A read at every free edge, which keeps the peak report waiting behind read responses; a read whose
        header enters while another waits is dropped, which only RPT_DROPS counts."""
        return self.step(cases.SCAN_DAZ)

    def request_status(self):
        """A write to STATUS_REQ on two free edges; its three words shift the FIFO's grants by an edge. Whether
        the FIFO decided on the peak report meanwhile."""
        decided = False
        while self.feed.peek() is not None or len(self.feed.slots) < 2 or self.feed.slots[1] is not None:
            self.starve()
            decided = decided or self.fifo_decided()
        self.feed.edge(self.run, cases.STATUS_REQ)
        decided = decided or self.fifo_decided()
        self.feed.edge(self.run, 0)
        return decided or self.fifo_decided()

    def next_search(self, edges=700):
        ahead = self.run.probe(0)
        feed = copy.deepcopy(self.feed)
        searched = ahead.model.region_frames
        for _ in range(edges):
            feed.edge(ahead)
            if ahead.model.region_frames != searched:
                return ahead.now - 1
        raise Fail(f"no search within {edges} edges of {self.now}")

    def fifo_decides(self):
        """Whether the FIFO grants or drops the waiting peak report at the next edge."""
        if self.model.waiting[PEAK] is None:
            return None
        return decision(self.run.probe(1).model)

    def fifo_decided(self):
        return decision(self.model) is not None

    def clamp_delay(self):
        """Edges from now to the one at which the clamps engage, with acq_pwr_on lowered now."""
        probe = self.run.probe(20, plan=lambda ahead: ahead.set(acq_pwr_on=0))
        rises = [edge for edge, level in probe.clamp if level == 1 and edge >= self.now]
        if not rises:
            raise Fail("the model's clamps did not follow acq_pwr_on")
        return rises[0] - 1 - self.now


def decision(model):
    """The FIFO's grant or drop of a peak report at the model's last edge."""
    if model.writer is not None and model.writer[0] == PEAK and model.writer[2] == -1:
        return "grant"
    if any(kind == "peak_drop" for kind, _ in model.events.get(model.cycle, ())):
        return "drop"
    return None


def free(feed, offsets):
    """Whether no sample word is due at the given offsets from the next edge."""
    ahead = copy.deepcopy(feed)
    busy = set()
    for offset in range(max(offsets) + 1):
        if ahead.peek() is not None:
            busy.add(offset)
        ahead.slots.popleft()
    return not busy & set(offsets)


def clone(plan):
    ahead = copy.copy(plan)
    ahead.run = plan.run.probe(0)
    ahead.model = ahead.run.model
    ahead.feed = copy.deepcopy(plan.feed)
    ahead.actions = dict(plan.actions)
    return ahead


def play(plan, required, extra, starving):
    """Edges up to the last required header edge, reading ACQ_STATUS at the required ones and another register
    at the extra ones; whether every read was answered and, where starving, the waiting report held back."""
    model = plan.model
    answered = len(model.messages["read"])
    last = max(required)
    while plan.now < last + (6 if starving else 0):
        entry = plan.now + 1
        if entry in required or entry in extra:
            if not plan.step(cases.ACQ_STATUS if entry in required else cases.SCAN_DAZ):
                return False
        elif entry > last and starving:
            plan.starve()
        else:
            plan.step()
        if starving and plan.fifo_decided():
            return False
    for _ in range(8):
        plan.step()
    status = [words for words in model.messages["read"][answered:] if words[0] & 0xFF == cases.ACQ_STATUS]
    return len(status) == len(required)


def status_reads(plan, required, starving):
    """ACQ_STATUS read with its header at each required edge, the reads before them placed so that all are
    answered and, where starving, the waiting report stays behind read responses. Where the FIFO's grants
    fall on the wrong edges for that, a status message shifts them first."""
    first = min(required)

    def approach(trial, shift):
        held = True
        if shift is not None:
            for _ in range(shift):
                trial.starve()
                held = held and not (starving and trial.fifo_decided())
            held = not trial.request_status() and held
        while trial.now + 1 < first - 6:
            trial.starve() if starving else trial.step()
            held = held and not (starving and trial.fifo_decided())
        return held

    for shift in (None, 0, 1, 2, 3, 4, 5):
        trial = clone(plan)
        if not approach(trial, shift):
            continue
        window = list(range(trial.now + 1, first))
        for mask in range(1 << len(window)):
            extra = {entry for bit, entry in enumerate(window) if mask >> bit & 1}
            if play(clone(trial), required, extra, starving):
                break
        else:
            continue
        break
    else:
        raise Fail(f"no reads before edge {first} let ACQ_STATUS be read at edges {sorted(required)}")
    approach(plan, shift)
    last = max(required)
    while plan.now < last:
        entry = plan.now + 1
        if entry in required or entry in extra:
            plan.step(cases.ACQ_STATUS if entry in required else cases.SCAN_DAZ)
        else:
            plan.step()


def lead_in(plan, search, starving, status=()):
    """Edges up to and including the search's, starving the waiting report throughout or from ten edges before."""
    while not starving and plan.now < search - 30:
        plan.step()
    if status:
        status_reads(plan, set(status), True)
    while plan.now <= search + 1:
        if starving or plan.now >= search - 10:
            plan.starve()
        else:
            plan.step()


def settle(plan, search):
    """The report of the search at `search` waits a few edges behind reads, then its fate is played out."""
    while plan.now <= search + 8:
        plan.starve()


def deliver(plan):
    plan.feed.ready = 1
    while plan.model.waiting[PEAK] is not None or plan.model.writer is not None:
        plan.step()


def drop(plan, reads=True):
    """The FIFO filled behind the waiting report, then the report dropped at its grant; ACQ_STATUS read with its
    header at the edge after the drop and at the next, where the count shows."""
    plan.feed.ready = 0
    while len(plan.model.fifo) < 9 or any(plan.feed.peek() is not None or slot is not None
                                          for slot in list(plan.feed.slots)[:6]):
        plan.starve()
    for _ in range(12):
        decision = plan.fifo_decides()
        if decision == "drop":
            break
        if decision == "grant":
            raise Fail(f"the peak report was granted at edge {plan.now} with {len(plan.model.fifo)} words held")
        plan.step()
    else:
        raise Fail(f"the waiting report was not dropped by edge {plan.now}")
    if reads and not plan.step(cases.ACQ_STATUS):
        raise Fail(f"the port is not free for a read at edge {plan.now}")
    plan.feed.ready = 1
    if reads:
        plan.step(cases.ACQ_STATUS)


def frames(plan, fates, status_from=0):
    """Frames in turn, each report's fate given: replaced by the next search, dropped, or delivered.
    ACQ_STATUS is read at the search edge and the one after once the model's count reaches `status_from`."""
    previous = None
    for fate in fates:
        search = plan.next_search()
        near = plan.model.region_peak_drops >= status_from
        lead_in(plan, search, previous == "replace", (search, search + 1) if near else ())
        if fate != "replace":
            settle(plan, search)
            if fate == "drop":
                drop(plan, near)
            else:
                deliver(plan)
        previous = fate
    return previous


def bulk_drops(plan, number):
    """`number` reports dropped with the FIFO held full, at their first grant."""
    plan.feed.ready = 0
    while len(plan.model.fifo) < 14:
        plan.starve()
    target = plan.model.region_peak_drops + number
    while plan.model.region_peak_drops < target:
        plan.step()
    plan.feed.ready = 1
    for _ in range(40):
        plan.step()


def power_cycle(plan, engage=None, waiting=True):
    """acq_pwr_on low so that the clamps engage at `engage`, or at once; ACQ_STATUS read at the engage edge and
    the next, under the clamps, and at the three edges up to the first after the release and the one after it."""
    delay = plan.clamp_delay()
    engage = engage if engage is not None else plan.now + 40
    plan.actions[engage - delay] = lambda ahead: ahead.run.set(acq_pwr_on=0)
    status_reads(plan, {engage, engage + 1}, waiting)
    for _ in range(60):
        plan.step()
    for _ in range(3):
        while not plan.step(cases.ACQ_STATUS):
            pass
        for _ in range(12):
            plan.step()
    # acq_pwr_on rises where the port is free at the four reads' edges
    delay = cases.region_release(plan.run) - plan.now
    while not free(plan.feed, range(delay - 2, delay + 2)):
        plan.step()
    release = plan.now + delay
    plan.run.set(acq_pwr_on=1)
    status_reads(plan, {release, release + 1}, False)
    return engage, release


def hold_back(plan, search, lead, low):
    """Reads keep the waiting report back until the header edge `search - lead`; rpt_ready is low from
    `search - low` to the search, if `low` is given."""
    while plan.now < search:
        plan.feed.ready = 0 if low is not None and plan.now >= search - low else 1
        if plan.now + 1 <= search - lead:
            plan.starve()
        else:
            plan.step()
    plan.feed.ready = 1


def same_edge(plan):
    """A search at the very edge at which the FIFO grants the waiting report, and one at the edge at which it
    drops it, with room for the next report one edge later."""
    found = {}
    for kind in ("grant", "drop"):
        first = plan.next_search()
        lead_in(plan, first, False)
        search = plan.next_search()
        chosen = None
        for shift, lead in ((shift, lead) for shift in (None, 0, 1, 2, 3) for lead in range(2, 14)):
            for low in ([None] if kind == "grant" else range(1, 40)):
                ahead = clone(plan)
                if shift is not None:
                    for _ in range(shift):
                        ahead.starve()
                    ahead.request_status()
                hold_back(ahead, search, lead, low)
                if ahead.fifo_decides() != kind:
                    continue
                if kind == "drop":
                    ahead.step()
                    if cases.bsp_model.FIFO_WORDS - len(ahead.model.fifo) < 9 or ahead.model.writer is not None:
                        continue
                chosen = (shift, lead, low)
                break
            if chosen:
                break
        if chosen is None:
            raise Fail(f"no stimulus puts a FIFO {kind} of the waiting report at the search edge {search}")
        shift, lead, low = chosen
        if shift is not None:
            for _ in range(shift):
                plan.starve()
            plan.request_status()
        hold_back(plan, search, lead, low)
        status = (search + 1, search + 2, search + 3)
        while plan.now <= search + 2:
            plan.step(cases.ACQ_STATUS if plan.now + 1 in status else None)
        deliver(plan)
        found[kind] = search
        for _ in range(20):
            plan.step()
    return found


def plan_run(work, same):
    rng = np.random.default_rng(41)
    plan = Plan(rng)
    run = plan.run
    run.start()
    run.idle(24)
    cases.configure_scan(run, steps=1, dwell=cases.DMIN, scan_az=TARGET[0], scan_el=TARGET[1])
    run.write(cases.CTRL, 1)
    run.flush()
    for _ in range(2 * (32 * cases.SL + 1)):
        plan.step()

    marks = {}
    if same:
        marks["same"] = same_edge(plan)
    else:
        # replacements and drops up to 246, then the window mixed: a replacement, a drop after a wait, a delivery
        frames(plan, ["replace", "replace", "drop", "deliver", "replace", "drop", "replace", "replace", "deliver"])
        bulk_drops(plan, 246 - plan.model.region_peak_drops)
        frames(plan, ["replace", "drop", "replace", "replace", "drop", "replace", "drop", "replace", "replace",
                      "drop", "deliver", "replace", "replace"], status_from=250)

        # a replacement at the edge at which the clamps engage, the supply removed, the region's reset alone
        search = plan.next_search()
        marks["clamp"] = power_cycle(plan, engage=search)

        # the count in mid-range, then the supply cycled with a report waiting
        frames(plan, ["deliver", "replace", "drop", "replace", "replace"])
        marks["middle"] = power_cycle(plan)
        frames(plan, ["replace", "deliver"])

    plan.feed.ready = 1
    for _ in range(300):
        plan.step()
    cases.OUT = str(work)
    run.write_files(optional_tail=0)
    rows = sum(1 for line in (work / "replaced_count.stim.hex").read_text().splitlines() if not line.startswith("//"))
    return run, rows, marks


# simulation

def simulate(work, rows, files, name="design"):
    if not os.environ.get("SIM_NETLIST"):
        raise Fail("SIM_NETLIST, the simulator's command line, is not set")
    (work / f"{name}.f").write_text("".join(f"{path}\n" for path in files))
    log = work / f"{name}.log"
    command = os.environ["SIM_NETLIST"].split() + [
        "replaced_count_tb", "-f", str(work / f"{name}.f"), f"+stim={work / 'replaced_count.stim.hex'}",
        f"+log={log}", f"+rows={rows}"]
    with open(work / f"{name}.sim.log", "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600).returncode
    text = (work / f"{name}.sim.log").read_text(errors="replace")
    if status != 0 or "REPLACED DONE" not in text or not log.is_file():
        raise Fail(f"simulation did not finish (exit {status}), see {work / f'{name}.sim.log'}")
    return log.read_text().splitlines()


# rules

def number(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        return None


def check(lines, marks):
    """Problems, figures and the design's peak reports on the port."""
    searches, grants, drops, region_resets, taken, words, held, clamp, supply = [], set(), set(), set(), [], [], [], [], []
    end = None
    for line in lines:
        kind, *fields = line.split()
        at = int(fields[0]) if fields else None
        if kind == "S":
            searches.append(at)
        elif kind == "G":
            grants.add(at)
        elif kind == "D":
            drops.add(at)
        elif kind == "Z":
            region_resets.add(at)
        elif kind == "V":
            held.append((at, number(fields[1]), number(fields[2])))
        elif kind == "K":
            clamp.append((at, fields[1] == "1"))
        elif kind in ("O", "N"):
            supply.append((at, kind == "O"))
        elif kind == "T":
            taken.append((at, int(fields[1], 16), number(fields[2], 16), fields[2]))
        elif kind == "W":
            words.append((at, fields[1], fields[2] == "1"))
        elif kind == "END":
            end = at
    if end is None:
        raise Fail("the log has no end")

    # each timeline holds the values seen just before an edge, from that edge on
    def before(timeline, edge):
        value = None
        for at, *rest in timeline:
            if at > edge:
                break
            value = rest
        return value

    def released(edge):
        return before(clamp, edge) == [True]

    engages = {at - 1 for at, on in clamp if not on}
    releases = {at - 1 for at, on in clamp if on}

    # The manual's account, edge by edge: at an edge the FIFO decides on the report that waited before it,
    # and a search ends and its report waits. A drop at edge g shows in the count from g + 2, a replacement
    # at edge e from e + 1.
    problems = []
    search_set = set(searches)
    counts, pending, lost, granted = {}, {}, [], []
    count, waiting, frame = 0, None, 0
    for edge in range(end + 2):
        count = min(count + pending.pop(edge, 0), 255)
        counts[edge] = count
        if edge in region_resets:
            count, waiting, frame = 0, None, 0
            pending.clear()
            counts[edge] = None
            continue
        searched = edge in search_set
        if searched:
            frame = (frame + 1) & 0xFFFF
        if edge in grants or edge in drops:
            if waiting is None:
                problems.append(f"the FIFO {'grants' if edge in grants else 'drops'} a peak report at edge {edge} "
                                "with none waiting")
            elif searched:
                # the search at the FIFO's own edge: the waiting report counts as replaced, and the grant
                # writes the new report or the drop takes it too, counted at the next edge
                pending[edge + 1] = pending.get(edge + 1, 0) + 1
                lost.append(("replaced", edge, waiting))
                if edge in grants:
                    granted.append((edge, frame))
                else:
                    pending[edge + 2] = pending.get(edge + 2, 0) + 1
                    lost.append(("dropped", edge, frame))
            elif edge in grants:
                granted.append((edge, waiting))
            else:
                pending[edge + 2] = pending.get(edge + 2, 0) + 1
                lost.append(("dropped", edge, waiting))
            waiting = None
        elif searched:
            if waiting is not None:
                pending[edge + 1] = pending.get(edge + 1, 0) + 1
                lost.append(("replaced", edge, waiting))
            waiting = frame
        if edge in engages and waiting is not None:
            lost.append(("discarded", edge, waiting))
            waiting = None

    # the region's count against the account, while the clamps are released
    for edge in range(end):
        if not released(edge) or counts.get(edge) is None:
            continue
        value = before(held, edge)
        if value is None or value[0] != counts[edge]:
            problems.append(f"the count holds {value and value[0]} before edge {edge}, the account gives "
                            f"{counts[edge]}")
            if len(problems) > 20:
                break

    # a read takes the count and frames held before its header's edge, and exactly 0 under the clamps
    status_reads = {}
    for edge, address, data, text in taken:
        if address != cases.ACQ_STATUS:
            continue
        want = 0
        if released(edge):
            frames_held = before(held, edge)
            want = None
            if counts.get(edge) is not None and frames_held is not None and frames_held[1] is not None:
                want = counts[edge] << 8 | frames_held[1]
        status_reads[edge] = data
        if data is None or data != want:
            problems.append(f"ACQ_STATUS read at edge {edge} took {text}, the account gives "
                            f"{'nothing known' if want is None else f'{want:04x}'}")

    # the peak reports on the port, each the one that the FIFO granted, unless the clamps engaged while it
    # was written
    reports, message = [], []
    for at, word, last in words:
        message.append((at, word))
        if last:
            if message[0][1][0] == "1":
                reports.append((message[0][0], number(message[0][1][4:], 16)))
            message = []
    granted = [(edge, frame) for edge, frame in granted if not any(edge <= e <= edge + 11 for e in engages)]
    if len(reports) != len(granted):
        problems.append(f"{len(reports)} peak reports on the port, {len(granted)} granted")
    for (at, seen), (edge, frame) in zip(reports, granted):
        if seen != frame:
            problems.append(f"the peak report granted at edge {edge} is that of frame {frame}, the port gives "
                            f"frame {seen} at edge {at}")

    # what the run has to have shown
    counted = [(kind, edge) for kind, edge, _ in lost if kind != "discarded"]
    figures = dict(searches=len(searches), delivered=len(reports),
                   replaced=sum(1 for kind, _ in counted if kind == "replaced"),
                   dropped=sum(1 for kind, _ in counted if kind == "dropped"),
                   discarded=len(lost) - len(counted))
    if "same" in marks:
        for kind, search in marks["same"].items():
            if search not in search_set or search not in (grants if kind == "grant" else drops):
                problems.append(f"no search at the edge of a FIFO {kind} (planned at {search})")
        return problems, figures, reports

    for index in WINDOW:
        if len(counted) < index:
            problems.append(f"{len(counted)} reports lost, not {index}")
            break
        kind, edge = counted[index - 1]
        shows = edge + (1 if kind == "replaced" else 2)
        if shows - 1 not in status_reads or shows not in status_reads:
            problems.append(f"loss {index} ({kind} at edge {edge}) has no ACQ_STATUS reads at edges {shows - 1} "
                            f"and {shows}")
    kinds = {counted[index - 1][0] for index in WINDOW if index <= len(counted)}
    if kinds != {"replaced", "dropped"}:
        problems.append(f"losses 254 to 257 are all {kinds}")
    if not any(value is not None and value >> 8 == 255 for value in status_reads.values()):
        problems.append("ACQ_STATUS not read at 255")
    engage = marks["clamp"][0]
    if engage not in engages or ("replaced", engage) not in counted:
        problems.append(f"no replacement at the edge {engage} at which the clamps engage")
    if engage not in status_reads or engage + 1 not in status_reads:
        problems.append(f"ACQ_STATUS not read at the engage edge {engage} and the next")
    for name, (engage, release) in marks.items():
        if release not in releases:
            problems.append(f"{name}: the clamps did not release at edge {release}")
        if release not in status_reads or release + 1 not in status_reads:
            problems.append(f"{name}: ACQ_STATUS not read at the release edge {release} and the first after it")
    offs = [(at, next((other for other, off in supply if other > at and not off), end)) for at, off in supply if off]
    if len(offs) < 2 or not all(any(start < edge < stop for edge in status_reads) for start, stop in offs):
        problems.append("ACQ_STATUS not read in each period with the region's supply removed")
    middle = marks["middle"][0]
    if not 0 < (counts.get(middle) or 0) < 255:
        problems.append(f"the second power cycle at edge {middle} finds the count at {counts.get(middle)}")
    return problems, figures, reports


def compare_model(run, reports, taken):
    """The model's ACQ_STATUS reads, by the edge at which it takes each, and its peak reports on the same
    stimulus against the design's."""
    model = cases.bsp_model.BspModel(cases.U)
    requested = {}
    for edge, inputs in enumerate(run.edges):
        model.step(dict(inputs))
        words = model.waiting[cases.bsp_model.READ]
        if words is not None and words[0] & 0xFF == cases.ACQ_STATUS and id(words) not in requested:
            requested[id(words)] = edge
    answers = {requested[id(words)]: words[1] & 0xFFFF for words in model.messages["read"] if id(words) in requested}
    differences = []
    design = {edge: data for edge, address, data, _ in taken if address == cases.ACQ_STATUS}
    for edge, data in sorted(design.items()):
        if edge in answers and answers[edge] != data:
            differences.append(f"ACQ_STATUS read at edge {edge}: model {answers[edge]:04x}, design "
                               f"{'unknown' if data is None else f'{data:04x}'}")
    unmatched = len(set(design) ^ set(answers))
    if unmatched:
        differences.append(f"{unmatched} ACQ_STATUS reads taken by only one of model and design")
    frames = [words[0] & 0xFFFF for words in model.messages["peak"]]
    for (at, seen), want in zip(reports, frames):
        if seen != want:
            differences.append(f"peak report at edge {at}: model frame {want}, design frame {seen}")
    if len(reports) != len(frames):
        differences.append(f"model {len(frames)} peak reports, design {len(reports)}")
    return differences


def make_copy(name, out):
    path, text, replacement = COPIES[name]
    source = (ROOT / path).read_text()
    if source.count(text) != 1:
        raise Fail(f"{path}: the text of the copy {name} is found {source.count(text)} times")
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(path).name).write_text(source.replace(text, replacement))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="the top's RTL, package first")
    parser.add_argument("--wrong", nargs="*", default=[], choices=sorted(COPIES),
                        help="wrong copies, each of which must fail on the same stimulus")
    parser.add_argument("--same-edge", action="store_true",
                        help="searches at the edges of the FIFO's grant and drop of the waiting report")
    parser.add_argument("--model-agrees", action="store_true", help="a difference from the model fails too")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in KIT_FILES] + list(args.design) + ["tests/review/replaced_count_tb.sv"]
    for path in files:
        if not (ROOT / path).is_file():
            raise Fail(f"missing input {path}")
    run, rows, marks = plan_run(work, args.same_edge)

    # the design as it is
    lines = simulate(work, rows, files)
    problems, figures, reports = check(lines, marks)
    print("REPLACED " + ", ".join(f"{name} {value}" for name, value in figures.items()))
    taken = [(int(line.split()[1]), int(line.split()[2], 16), number(line.split()[3], 16), line.split()[3])
             for line in lines if line.startswith("T ")]
    differences = compare_model(run, reports, taken)
    print(f"REPLACED {len(differences)} differences from the model")
    for line in differences[:12]:
        print(f"REPLACED model: {line}")
    for line in problems[:20]:
        print(f"REPLACED rule: {line}")

    # each wrong copy on the same stimulus
    missed = []
    for name in args.wrong:
        altered = make_copy(name, work / name)
        copy_files = [str(altered / Path(path).name) if (altered / Path(path).name).is_file() else path
                      for path in files]
        found = check(simulate(work, rows, copy_files, name), marks)[0]
        print(f"REPLACED copy {name}: {len(found)} problems, first: {found[0] if found else 'none'}")
        if not found:
            missed.append(name)

    if problems or (args.model_agrees and differences):
        raise Fail(f"{len(problems)} rule problems, {len(differences)} differences from the model")
    if missed:
        raise Fail(f"wrong copies not caught: {', '.join(missed)}")
    print("REPLACED PASS")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"REPLACED FAIL {error}", file=sys.stderr)
        sys.exit(1)
