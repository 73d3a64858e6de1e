#!/usr/bin/env python3
# ==========================================================================
# gen_keep_cases.py : cases of the keep bench, from the reference model
# ==========================================================================

import os
import random
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "model")
CASES = os.path.join(ROOT, "tests", "keep")
GENERATOR = "model/gen_keep_cases.py"

sys.path.insert(0, MODEL)

import cgra_model  # noqa: E402
import gen_cases  # noqa: E402
from cgra_model import (  # noqa: E402
    Array, Context, Manager, ModelError, PE_WORDS, WEST, EAST, NOP, PASS, ADD, MAC, MASK40,
    cluster_of, context_word, signed,
)
from gen_cases import (  # noqa: E402
    CORE_RESET, HEADER, SETTLE, STATUS, STREAM_DROP, STREAM_EXPECT, STREAM_IN, TEST_MODE,
    WAIT, MANAGER_NODE, MGR_RELEASES, signed_values, own_values,
)
from mappings import Configuration, pe_context, straight  # noqa: E402

MAGIC = 0x1A0CBE27

# The MAC under test sits in row 0 of a mirrored cluster, on a straight
# route from stream_in to stream_out.
MAC_ROW = 0
MAC_COLUMN = 5
HEAD_COLUMN = 0


# ==========================================================================
# Model probes
# ==========================================================================

# Every release and every completing MAC of the PE under test, by the
# edge at which it acts, with the word its slot held before that edge,
# the word the slot holds after it, the word made active, and whether a
# configuration word addressed to that slot came at that edge.
releases = []
completions = []
_step = Array.step
_release = Array._release
_stage2 = Array._stage2


probe = [MAC_ROW, MAC_COLUMN]


def probe_at(row, column):
    probe[:] = [row, column]


def _probe_pe(array):
    return array.pes[probe[0]][probe[1]]


def _probed_step(self):
    self.probe_slots = list(_probe_pe(self).contexts)
    return _step(self)


def _probed_release(self, pe):
    _release(self, pe)
    if pe is _probe_pe(self):
        before = self.probe_slots[pe.active]
        after = pe.contexts[pe.active]
        releases.append({"cycle": self.cycle, "slot": pe.active, "word": pe.active_word,
                         "before": before, "loaded": before != after,
                         "addressed": pe.bypass == (self.cycle, pe.active)})


def _probed_stage2(self, pe, entry, edge, claim):
    if pe is _probe_pe(self) and entry["op"] == MAC and not entry["cancelled"]:
        completions.append(self.cycle)
    return _stage2(self, pe, entry, edge, claim)


Array.step = _probed_step
Array._release = _probed_release
Array._stage2 = _probed_stage2


# ==========================================================================
# Manager timing of the RTL
# ==========================================================================

# The specification leaves free how long the manager takes between two
# configurations and from a loaded slot to its release, and the model's
# manager is faster than the RTL's on both. The cases that need a release
# to meet one given configuration word take the RTL's timing, read at the
# cluster's configuration inputs on the RTL: ten cycles from a
# configuration's last word to the next one's first (the model's three),
# and two from a slot's last word to a release that waits for nothing
# else (the model's one). Releases that wait for events are on time.
RTL_SETTINGS_CYCLES = 9
manager_timing = {"rtl": False}
_manager_init = Manager.__init__
_manager_cycle = Manager.cycle


class _LoadedSlots(deque):
    """Settings of the loaded slots, with the cycle at which each was loaded."""

    def __init__(self, array):
        super().__init__()
        self.array = array
        self.cycles = deque()

    def append(self, settings):
        super().append(settings)
        self.cycles.append(self.array.cycle)

    def popleft(self):
        self.cycles.popleft()
        return super().popleft()


def _timed_init(self, array):
    _manager_init(self, array)
    if manager_timing["rtl"]:
        self.SETTINGS_CYCLES = RTL_SETTINGS_CYCLES
        self.loaded = _LoadedSlots(array)


def _timed_cycle(self, edge):
    fresh = (isinstance(self.loaded, _LoadedSlots) and self.loaded
             and self.loaded.cycles[0] >= self.array.cycle - 1)
    if not fresh:
        return _manager_cycle(self, edge)
    # a slot loaded at the last edge is not released yet
    active, events = self.active, self.events
    self.active, self.events = 0xFFFF0000, 0
    try:
        return _manager_cycle(self, edge)
    finally:
        self.active, self.events = active, events


Manager.__init__ = _timed_init
Manager.cycle = _timed_cycle


# ==========================================================================
# Case file
# ==========================================================================

class KeepCase(gen_cases.Case):
    """One run of the keep bench, written beside its expected results."""

    def __init__(self, name, purpose):
        super().__init__(name, purpose)
        self.lines = [f"// Generated by {GENERATOR} from the reference model; do not edit.",
                      f"// {purpose}"]
        releases.clear()
        completions.clear()

    def write(self):
        watchdog = 3 * self.model.cycle + 4 * self.commands + 20000
        header = f"{HEADER:02x}{watchdog:06x}{MAGIC:08x}{0:08x}{0:08x}"
        self.emit(gen_cases.END)
        text = self.lines[:2] + [header] + self.lines[2:]
        path = os.path.join(CASES, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        return path

    def test_mode_pulse(self):
        """test_mode high across one rising edge of clk."""
        self.emit(TEST_MODE, 1)
        self.emit(TEST_MODE, 0)
        self.model.run(2)
        self.model.test_mode_pulse()

    def test_mode_on(self):
        """test_mode held high: every slot takes the held word at once, then each new word."""
        self.emit(TEST_MODE, 1)
        self.model.run(1)
        self.model.test_mode_pulse()
        self.model.test_mode = True

    def test_mode_off(self):
        self.emit(TEST_MODE, 0)
        self.model.run(1)
        self.model.test_mode = False

    def samples(self, values, gap=2):
        self.send(values, gap)
        return self.settle()

    def check_sums(self, got, expected, what):
        if got != expected:
            raise ModelError(f"{self.name}: {what}: the model gives {[hex(v) for v in got]}, "
                             f"the specification {[hex(v) for v in expected]}")


# ==========================================================================
# Configurations
# ==========================================================================

def mac_context(keep, shift=0, raise_event=0, op=MAC, column=MAC_COLUMN):
    """The PE under test: MAC of the sample and C, result sent on east."""
    return pe_context(column, op, a=WEST, b="C", out=[EAST], keep=keep, shift=shift,
                      raise_event=raise_event)


def route_with(word, count=0, event_cluster=None, head=None, row=MAC_ROW, column=MAC_COLUMN):
    """A row from stream_in to stream_out with word at the PE under test."""
    config = straight(row, head)
    config.place(row, column, word)
    config.event_cluster = cluster_of(column) if event_cluster is None else event_cluster
    config.event_count = count
    return config


def raising_head():
    """A PASS at the head of the route that raises cluster 0's event for each sample."""
    return pe_context(HEAD_COLUMN, PASS, a=WEST, out=[EAST], raise_event=1)


def uniform(word, count=0, event_cluster=0):
    """Every PE word the same, as a test_mode pulse leaves every slot."""
    config = Configuration(kind=0)
    config.words = [word] * PE_WORDS
    config.event_cluster = event_cluster
    config.event_count = count
    return config


def chain(first, configs):
    """Program entries for configurations numbered from first, the last one ending it."""
    program = []
    for offset, config in enumerate(configs):
        number = first + offset
        last = offset == len(configs) - 1
        program.append((number, config, int(last), 0 if last else number + 1))
    return program


# ==========================================================================
# Reference from the specification
# ==========================================================================

class Accumulator:
    """The 40-bit accumulator of the PE under test, as section 2.9 states it."""

    def __init__(self):
        self.value = 0

    def release(self, keep, first=False):
        if first or not keep:
            self.value = 0

    def mac(self, samples, tap, shift):
        results = []
        for sample in samples:
            self.value = (self.value + signed(sample, 16) * signed(tap, 16)) & MASK40
            results.append((signed(self.value, 40) >> shift) & 0xFFFF)
        return results


# ==========================================================================
# Cases
# ==========================================================================

def case_integration():
    """A sum that runs on over three releases with keep while the tap changes."""
    case = KeepCase("integration", "MAC sum kept over three releases while the tap changes, "
                    "then cleared by a release with keep 0.")
    generator = random.Random(27)
    count = 12
    plan = [(0, 0), (1, 0), (1, 3), (1, 6), (0, 0)]      # (keep, shift) of each stage
    taps = [generator.choice([v for v in range(-300, 301) if abs(v) > 40]) & 0xFFFF for _ in plan]

    program = []
    for stage, (keep, shift) in enumerate(plan):
        own = own_values({(MAC_ROW, MAC_COLUMN): taps[stage]})
        last = stage == len(plan) - 1
        mac = route_with(mac_context(keep, shift, raise_event=int(not last)), count=count)
        program += [(2 * stage, own, 0, 2 * stage + 1), (2 * stage + 1, mac, int(last), 2 * stage + 2)]
    case.note("five stages, each an own-register value and a MAC context; each stage's MAC raises")
    case.note("the event that releases the next after its samples")
    case.load_program(program)
    case.start(0)
    case.wait(SETTLE)

    reference = Accumulator()
    for stage, (keep, shift) in enumerate(plan):
        case.note(f"stage {stage}: tap {taps[stage]:04x}, keep {keep}, shift {shift}")
        values = signed_values(generator, count, -2000, 2000)
        reference.release(keep, first=stage == 0)
        expected = reference.mac(values, taps[stage], shift)
        case.check_sums(case.samples(values), expected, f"stage {stage}")
        case.wait(SETTLE)
    case.ring_poll(MANAGER_NODE, MGR_RELEASES, len(plan))
    return case


def case_between():
    """Contexts of other operations with keep between MAC contexts."""
    case = KeepCase("between", "A NOP, a PASS and an ADD with keep 1 carry the sum between MAC "
                    "contexts; a NOP with keep 0 clears it.")
    generator = random.Random(19)
    count = 6
    tap = 0x00B5
    # (context at the PE under test, keep, whether the PE raises the event itself)
    stages = [
        ("MAC", 0), ("NOP", 1), ("MAC", 1), ("PASS", 1), ("ADD", 1), ("MAC", 1), ("NOP", 0), ("MAC", 1),
    ]
    configs = []
    for index, (kind, keep) in enumerate(stages):
        last = index == len(stages) - 1
        if kind == "MAC":
            word = mac_context(keep, raise_event=int(not last))
            configs.append(route_with(word, count=count))
        elif kind == "NOP":
            word = pe_context(MAC_COLUMN, NOP, a=WEST, forward=[EAST], keep=keep)
            configs.append(route_with(word, count=count, event_cluster=0, head=raising_head()))
        else:
            op = PASS if kind == "PASS" else ADD
            word = pe_context(MAC_COLUMN, op, a=WEST, b="C" if op == ADD else None, out=[EAST],
                              keep=keep, raise_event=1)
            configs.append(route_with(word, count=count))
    case.load_program([(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 0, 1)] + chain(1, configs))
    case.start(0)
    case.wait(SETTLE)

    reference = Accumulator()
    for index, (kind, keep) in enumerate(stages):
        case.note(f"stage {index}: {kind} with keep {keep}")
        values = signed_values(generator, count, -3000, 3000)
        reference.release(keep, first=index == 0)
        if kind == "MAC":
            expected = reference.mac(values, tap, 0)
        elif kind == "ADD":
            expected = [(value + tap) & 0xFFFF for value in values]
        else:
            expected = list(values)
        case.check_sums(case.samples(values), expected, f"stage {index} ({kind})")
        case.wait(SETTLE)
    case.ring_poll(MANAGER_NODE, MGR_RELEASES, len(stages))
    return case


def edge_trial(case, keep, gap, count, generator, reference, tap):
    """One release into a MAC context with keep, met by the MAC of the sample after the counted ones."""
    case.start(1)
    case.wait(SETTLE)
    reference.release(0)
    values = signed_values(generator, count + 1, -3000, 3000)
    case.send(values[:count], gap=3)
    case.send(values[count:], gap=gap)
    start = len(completions)
    marks = len(releases)
    outputs = case.settle()
    case.wait(SETTLE)
    after = signed_values(generator, 3, -3000, 3000)
    outputs += case.samples(after)
    case.wait(SETTLE)

    # where the last counted sample's follower completed against the release
    release = releases[marks]["cycle"]
    follower = completions[start + count]
    if follower < release:
        place = "before the release edge"
    elif follower == release:
        place = "at the release edge"
    elif follower == release + 1:
        place = "one edge after the release, from stage 1"
    else:
        place = "after the release, under the new context"

    # a product that completes at the release edge is added before keep acts
    expected = reference.mac(values[:count], tap, 0)
    if follower <= release:
        expected += reference.mac(values[count:], tap, 0)
        reference.release(keep)
    else:
        reference.release(keep)
        expected += reference.mac(values[count:], tap, 0)
    expected += reference.mac(after, tap, 0)
    case.check_sums(outputs, expected, f"gap {gap}, MAC {place}")
    return place


def case_edge(keep):
    name = f"edge_keep{keep}"
    case = KeepCase(name, f"Release into a MAC context with keep {keep} at, before and after the edge "
                    "at which the last MAC of the previous context completes.")
    generator = random.Random(40 + keep)
    tap = 0x0133
    count = 4
    first = mac_context(0, raise_event=1)
    second = mac_context(keep)
    case.load_program([(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 1, 0)]
                      + chain(1, [route_with(first, count=count), route_with(second)]))
    case.start(0)
    case.wait(SETTLE)

    reference = Accumulator()
    places = {}
    for gap in range(1, 8):
        case.note(f"the sample after the {count} counted ones follows {gap} idle cycles later")
        place = edge_trial(case, keep, gap, count, generator, reference, tap)
        case.note(f"its MAC completes {place}")
        places.setdefault(place, []).append(gap)
    if "at the release edge" not in places or len(places) < 3:
        raise ModelError(f"{name}: the gaps do not reach every place of the release: {places}")
    return case, places


def case_stage1(keep):
    name = f"stage1_keep{keep}"
    case = KeepCase(name, f"Release into a MAC context with keep {keep} while the previous context's "
                    "MAC is held in stage 1 by stream_out back-pressure.")
    generator = random.Random(50 + keep)
    tap = 0xFF4B
    count = 9
    # With ready low, the PE's own east segment, the segments of the two
    # routing PEs after it and the two pin entries take eight results. The
    # ninth MAC raises the event that releases the next slot and stays in
    # stage 1 over that release.
    first = mac_context(0, raise_event=1)
    second = mac_context(keep)
    case.load_program([(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 1, 0)]
                      + chain(1, [route_with(first, count=count), route_with(second)]))
    case.start(0)
    case.wait(SETTLE)

    reference = Accumulator()
    for trial, extra in enumerate((0, 2, 6)):
        case.note(f"trial {trial}: stream_out held, {count} counted samples and {extra} more")
        case.start(1)
        case.wait(SETTLE)
        reference.release(0)
        case.ready(1, 0)
        values = signed_values(generator, count + extra, -3000, 3000)
        case.send(values, gap=1)
        marks = len(releases)
        start = len(completions)
        case.wait(400)
        release = releases[marks]["cycle"]
        case.ready(1, 1)
        outputs = case.settle()
        case.wait(SETTLE)
        done_before = sum(1 for cycle in completions[start:] if cycle <= release)
        if done_before >= count:
            raise ModelError(f"{name}: trial {trial} has no MAC in stage 1 at the release")
        expected = reference.mac(values[:done_before], tap, 0)
        # products in stage 1 or waiting are added after the release
        reference.release(keep)
        expected += reference.mac(values[done_before:], tap, 0)
        case.check_sums(outputs, expected, f"trial {trial}")
        case.note(f"{count - done_before} counted MAC completed after the release")
    return case


def case_first_release():
    case = KeepCase("first_release", "The first release after reset and after a core reset clears "
                    "the accumulator although its context has keep 1.")
    generator = random.Random(61)
    tap = 0x0071
    count = 8
    first = mac_context(1, raise_event=1)
    second = mac_context(1)
    case.load_program([(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 0, 1)]
                      + chain(1, [route_with(first, count=count), route_with(second)]))
    for round_ in range(2):
        case.note("first release since the reset, into a MAC context with keep 1")
        case.start(0)
        case.wait(SETTLE)
        reference = Accumulator()
        reference.release(1, first=True)
        values = signed_values(generator, count, -3000, 3000)
        case.check_sums(case.samples(values), reference.mac(values, tap, 0), "first context")
        case.wait(SETTLE)
        case.note("second release, keep 1: the sum runs on")
        values = signed_values(generator, count, -3000, 3000)
        reference.release(1)
        case.check_sums(case.samples(values), reference.mac(values, tap, 0), "second context")
        case.wait(SETTLE)
        if round_ == 0:
            case.note("a core reset of one cycle with the sum left in the accumulator")
            case.emit(CORE_RESET, 2)
            case.emit(WAIT, 20)
            case.model.run(40)
            case.model.core_reset()
            case.model.run(100)
    case.ring_poll(MANAGER_NODE, MGR_RELEASES, 2)
    return case


def case_core_reset():
    case = KeepCase("core_reset", "A core reset in mid traffic through a MAC with keep; the first "
                    "release after it clears, the next keeps.")
    generator = random.Random(71)
    tap = 0x00E7
    count = 8
    before = [route_with(mac_context(0, raise_event=1), count=count), route_with(mac_context(1))]
    after = [route_with(mac_context(1, raise_event=1), count=count), route_with(mac_context(1))]
    case.load_program([(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 0, 1)] + chain(1, before)
                      + [(3, own_values({(MAC_ROW, MAC_COLUMN): tap}), 0, 4)] + chain(4, after))
    case.start(0)
    case.wait(SETTLE)
    reference = Accumulator()
    reference.release(0, first=True)
    values = signed_values(generator, count, -3000, 3000)
    case.check_sums(case.samples(values), reference.mac(values, tap, 0), "first context")
    case.wait(SETTLE)

    case.note("samples stream into the kept sum, and the core reset falls in their midst;")
    case.note("the outputs that come out before it must continue the sum")
    reference.release(1)
    values = signed_values(generator, 200, -3000, 3000)
    for value in reference.mac(values, tap, 0):
        case.emit(STREAM_EXPECT, 0, value, 0, 0)
    for value in values:
        case.emit(STREAM_IN, 1, value)
    case.emit(WAIT, 150)
    case.emit(CORE_RESET, 1)
    case.emit(STREAM_DROP)
    case.emit(WAIT, 20)
    case.emit(CORE_RESET, 0)
    case.model.core_reset()
    case.model.drop_stream()
    case.model.run(400)
    case.expected_out = len(case.model.outputs)

    case.note("the ring sees the core leave reset up to five ring_clk edges after it, so the")
    case.note("host waits for STATUS bit 0 to clear before it starts the manager")
    case.ring_poll(MANAGER_NODE, STATUS, 0x0000, 0x0001, tries=10)

    case.note("the first release after the reset, keep 1, clears; the second keeps")
    case.start(3)
    case.wait(SETTLE)
    reference = Accumulator()
    reference.release(1, first=True)
    values = signed_values(generator, count, -3000, 3000)
    case.check_sums(case.samples(values), reference.mac(values, tap, 0), "first context after the reset")
    case.wait(SETTLE)
    reference.release(1)
    values = signed_values(generator, count, -3000, 3000)
    case.check_sums(case.samples(values), reference.mac(values, tap, 0), "second context after the reset")
    case.ring_poll(MANAGER_NODE, MGR_RELEASES, 2)
    return case


# Words that test_mode spreads to every slot of every PE. A PASS of zero
# with no output fires in every cycle and raises the event, so releases
# come at cycles that the manager alone sets.
def firing_word(keep):
    return context_word(PASS, raise_event=1, keep=keep)


def idle_word(keep):
    return context_word(NOP, keep=keep)


# The PE under test of the bypass case holds the last PE word of a
# configuration (row 1, column 6), the only word of that configuration
# with the round's keep, so that the word test_mode loads into every slot
# at the tested release differs from the slots' content before it. The
# word goes to another slot of that PE than the one activated, so the new
# context is the slot's content from before the edge (specification,
# section 2.9).
BYPASS_ROW = 1
BYPASS_COLUMN = 6
BYPASS_EVENTS = 30


def bypass_program(count, keep):
    """Firing words, then the tested release's slot, then the written word, then keep 1."""
    written = uniform(firing_word(1 - keep))
    written.words[PE_WORDS - 1] = firing_word(keep)
    configs = [uniform(firing_word(1), count=count), uniform(firing_word(1 - keep), count=BYPASS_EVENTS),
               written, uniform(firing_word(1))]
    return chain(10, configs)


def bypass_round(case, count, keep, generator, tap, reference, written=True):
    """One release into a slot that test_mode loads in its cycle, or two cycles before it."""
    case.note(f"test_mode held while uniform words load; the release after {count} events meets")
    case.note(f"the last word of the third configuration, which alone has keep {keep}")
    case.load_program(bypass_program(count, keep))
    case.test_mode_on()
    marks = len(releases)
    case.start(10)
    case.wait(SETTLE)
    case.test_mode_off()
    tested = releases[marks + 1]
    if written:
        found = (tested["loaded"] and not tested["addressed"]
                 and Context(tested["before"]).keep == 1 - keep)
    else:
        found = not tested["loaded"] and Context(tested["before"]).keep == keep
    if not found:
        raise ModelError(f"{case.name}: with {count} events the release does not find the word "
                         f"with keep {keep} {'loaded at its edge' if written else 'in its slot'}")
    reference.release(1)                  # the first firing words
    if written:
        case.note(f"the new context is the slot's word from before the edge, keep {1 - keep}")
        reference.release(1 - keep)       # test_mode's load at the edge is not seen
    else:
        reference.release(keep)           # the word the slot took two cycles before
    reference.release(1)                  # the following words, keep 1
    reference.release(1)

    case.note("a MAC with keep 1 shows whether the sum was kept")
    case.start(20)
    case.wait(SETTLE)
    reference.release(1)
    values = signed_values(generator, 8, -3000, 3000)
    case.check_sums(case.samples(values), reference.mac(values, tap, 0), f"after keep {keep}")
    case.wait(SETTLE)


def bypass_case(count, generator, tap, rounds=(1, 0), written=True):
    manager_timing["rtl"] = True
    try:
        return _bypass_case(count, generator, tap, rounds, written)
    finally:
        manager_timing["rtl"] = False


def _bypass_case(count, generator, tap, rounds, written):
    if written:
        case = KeepCase("bypass", "Release into a slot that test_mode loads in the release cycle "
                        "with a word of the other keep: keep is read from the slot's word from "
                        "before the edge, once 0 and once 1.")
    else:
        case = KeepCase("held_release", "Release under test_mode into a slot that test_mode wrote two "
                        "cycles before: keep is read from that word, once 1 and once 0.")
    probe_at(BYPASS_ROW, BYPASS_COLUMN)
    main = [route_with(mac_context(0, column=BYPASS_COLUMN), row=BYPASS_ROW, column=BYPASS_COLUMN)]
    after = [route_with(mac_context(1, column=BYPASS_COLUMN), row=BYPASS_ROW, column=BYPASS_COLUMN)]
    case.load_program([(0, own_values({(BYPASS_ROW, BYPASS_COLUMN): tap}), 0, 1)] + chain(1, main)
                      + chain(20, after))
    case.note("a MAC sum is built up")
    case.start(0)
    case.wait(SETTLE)
    reference = Accumulator()
    reference.release(0, first=True)
    values = signed_values(generator, 8, -3000, 3000)
    case.check_sums(case.samples(values), reference.mac(values, tap, 0), "sum before")
    case.wait(SETTLE)
    for keep in rounds:
        bypass_round(case, count, keep, generator, tap, reference, written)
    return case


def case_bypass():
    tap = 0x00C9
    for count in range(1, 60):
        try:
            bypass_case(count, random.Random(81), tap, rounds=(1,))
        except ModelError:
            continue
        case = bypass_case(count, random.Random(81), tap)
        probe_at(MAC_ROW, MAC_COLUMN)
        return case, {"events": count}
    raise ModelError("bypass: no event count gives a release that meets the loaded word")


def case_held_release():
    """Two events more than the bypass case: the slot took the word two cycles before the release.

    The next configuration's first word reaches the slots ten cycles after
    the written word, so the slot still holds it at the release.
    """
    tap = 0x00C9
    for count in range(1, 60):
        try:
            bypass_case(count, random.Random(81), tap, rounds=(1,))
        except ModelError:
            continue
        case = bypass_case(count + 2, random.Random(83), tap, written=False)
        probe_at(MAC_ROW, MAC_COLUMN)
        return case, {"events": count + 2}
    raise ModelError("held_release: no event count gives a release that meets the written word")


def case_test_mode():
    case = KeepCase("test_mode", "A test_mode pulse puts the held word, bit 27 included, into every "
                    "slot and changes neither the active context, C nor the accumulator.")
    generator = random.Random(91)
    tap = 0xFF9D
    before, after = 6, 6
    reference = Accumulator()
    for round_, held_keep in enumerate((1, 0)):
        running = route_with(mac_context(0, raise_event=1), count=before + after)
        following = route_with(mac_context(1 - held_keep))
        # the last PE word on the bus is the one every slot takes at the pulse
        following.words[PE_WORDS - 1] = idle_word(held_keep)
        program = chain(1 + 10 * round_, [running, following])
        if round_ == 0:
            program = [(0, own_values({(MAC_ROW, MAC_COLUMN): tap}), 0, 1)] + program
        program += chain(5 + 10 * round_, [route_with(mac_context(1))])
        case.load_program(program)
        case.note(f"round {round_}: held word NOP with keep {held_keep}, next MAC slot keep {1 - held_keep}")
        case.start(program[0][0])
        case.wait(SETTLE)
        reference.release(0, first=round_ == 0)
        values = signed_values(generator, before, -3000, 3000)
        case.check_sums(case.samples(values), reference.mac(values, tap, 0), "before the pulse")
        case.wait(SETTLE)

        case.note("one cycle of test_mode, then the running MAC goes on as before")
        case.test_mode_pulse()
        case.wait(40)
        values = signed_values(generator, after, -3000, 3000)
        case.check_sums(case.samples(values), reference.mac(values, tap, 0), "after the pulse")
        case.wait(SETTLE)
        reference.release(held_keep)

        case.note("a MAC with keep 1 shows what the release into the held word did")
        case.start(5 + 10 * round_)
        case.wait(SETTLE)
        reference.release(1)
        values = signed_values(generator, 6, -3000, 3000)
        case.check_sums(case.samples(values), reference.mac(values, tap, 0), "after the release")
        case.wait(SETTLE)
    return case


# ==========================================================================
# Files
# ==========================================================================

def main(names):
    os.makedirs(CASES, exist_ok=True)
    builders = {
        "integration": case_integration,
        "between": case_between,
        "edge_keep0": lambda: case_edge(0),
        "edge_keep1": lambda: case_edge(1),
        "stage1_keep0": lambda: case_stage1(0),
        "stage1_keep1": lambda: case_stage1(1),
        "first_release": case_first_release,
        "core_reset": case_core_reset,
        "bypass": case_bypass,
        "held_release": case_held_release,
        "test_mode": case_test_mode,
    }
    for name in names or builders:
        result = builders[name]()
        detail = ""
        if isinstance(result, tuple):
            result, found = result
            detail = f", {found}"
        path = result.write()
        print(f"{os.path.relpath(path, ROOT)}: {result.commands} commands, "
              f"{result.model.cycle} model cycles{detail}")


if __name__ == "__main__":
    main(sys.argv[1:])
