import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bsp_model import (  # noqa: E402
    ADDR_ACQ_STATUS, ADDR_CTRL, ADDR_DWELL, ADDR_KI, ADDR_KP, ADDR_ORIGIN, ADDR_PWR_SHIFT,
    ADDR_RPT_DROPS, ADDR_RX_ERRORS, ADDR_SCAN_AZ, ADDR_SCAN_DAZ, ADDR_SCAN_STEPS, ADDR_STATUS_REQ,
    ADDR_THRESH_HI, ADDR_TRACK_AZ, ADDR_TRACK_EL,
    COS, SIN, PEAK, READ, STATUS, BspModel, beam_position, beam_power, discriminator,
    discriminator_slope, errors, figures, form_beam, form_beams, loop_filter_step, loop_roots,
    loop_stable, page_image, page_weights, peak_report_words, peak_search, plane_wave, port_idle,
    sample_data, scan_step_steering, tracked_sample, unpack_tracked, weight, weight_word,
)

failures = []
checks = 0


def check(name, condition, detail=""):
    global checks
    checks += 1
    if not condition:
        failures.append(f"{name} {detail}".strip())
    return bool(condition)


class Bench:
    """Drives a model from a schedule of words keyed by cycle."""

    def __init__(self, mac_units=4, pwr_on=None, ready=None):
        self.model = BspModel(mac_units)
        self.slots = 16 // mac_units
        self.words = {}
        self.pwr_on = pwr_on or (lambda cycle: 1)
        self.ready = ready or (lambda cycle: 1)
        self.outputs = []

    def reset(self, cycles=2):
        # rst_n rises before edge `cycles`, so the first word can be taken at cycles + 2
        for _ in range(cycles):
            self.outputs.append(self.model.step(port_idle(rst_n=0, acq_pwr_on=self.pwr_on(0))))
        return cycles + 2

    def place(self, cycle, **values):
        if cycle in self.words:
            raise ValueError(f"two words at cycle {cycle}")
        self.words[cycle] = dict(smp_valid=1, **values)

    def write(self, cycle, address, value):
        self.place(cycle, smp_cfg=1, smp_data=address)
        self.place(cycle + 1, smp_cfg=1, smp_data=value)

    def read(self, cycle, address):
        self.place(cycle, smp_cfg=1, smp_data=0x8000 | address)

    def vector(self, cycle, samples, spacing=None):
        spacing = spacing or self.slots
        for channel, sample in enumerate(samples):
            self.place(cycle + spacing * channel, smp_first=int(channel == 0),
                       smp_last=int(channel == 31), smp_data=sample_data(sample))
        return cycle + spacing * 31

    def run_to(self, end):
        while self.model.cycle < end:
            cycle = self.model.cycle
            inputs = port_idle(rpt_ready=self.ready(cycle), acq_pwr_on=self.pwr_on(cycle),
                               **self.words.get(cycle, {}))
            self.outputs.append(self.model.step(inputs))
        return self.model


def test_tables():
    check("cos(0)", COS[0] == 127 and SIN[0] == 0)
    check("sin(64)", SIN[64] == 127 and COS[64] == 0)
    for i in range(256):
        check("cos even", COS[i] == COS[-i % 256], f"i={i}")
        check("sin odd", SIN[i] == -SIN[-i % 256], f"i={i}")
        check("half turn", COS[(i + 128) % 256] == -COS[i] and SIN[(i + 128) % 256] == -SIN[i], f"i={i}")
        check("quarter turn", SIN[(i + 64) % 256] == COS[i], f"i={i}")
    ties = min(abs(abs(127 * f(2 * math.pi * i / 256)) % 1 - 0.5)
               for f in (math.cos, math.sin) for i in range(256))
    check("no rounding ties", ties > 1e-4, f"closest {ties}")


def test_weight_by_hand():
    # part 1, beam 6: gx = 4 + 2 = 6, gy = 1. channel 20: xc = 4, yc = 2, dx = 1, dy = 1
    # sx = 2 * 0x1234 + 5 * 0x2000 = 50280, sy = 2 * -4096 - 5 * 0x4000 = -90112
    # P = -39832 mod 2**18 = 222312, idx = (262144 - 222312 + 512) >> 10 = 39
    # COS[39] = round(127 * 0.5758) = 73, SIN[39] = round(127 * 0.8176) = 104
    # w_i = (200 * 73 + 128) >> 8 = 57, w_q = (200 * 104 + 128) >> 8 = 81
    check("beam position", beam_position(1, 6) == (6, 1))
    check("table entries", (COS[39], SIN[39]) == (73, 104))
    check("weight by hand", weight(0x1234, 0xF000, 0x2000, 0x4000, 200, 1, 6, 20) == (57, 81))
    check("weight word", weight_word((-57, -81)) == 0xC7AF)
    check("largest weight", weight(0, 0, 0, 0, 255, 0, 0, 0) == (127, 0))


def test_page_image():
    tapers = tuple(range(100, 132))
    az, el = 0x0321, 0xFE00
    w_i, w_q = page_weights(az, el, 0x2000, 0x4000, tapers)
    for units in (4, 2):
        slots = 16 // units
        memories = page_image(az, el, 0x2000, 0x4000, tapers, 2, units)
        for beam in range(16):
            unit, slot = divmod(beam, slots)
            for channel in (0, 17, 31):
                if units == 4:
                    word = memories[unit // 2][(channel << 2) | slot] >> (16 * (unit % 2))
                else:
                    word = memories[unit][(channel << 2) | (slot // 2)] >> (16 * (slot % 2))
                expected = weight_word((int(w_i[2, beam, channel]), int(w_q[2, beam, channel])))
                check(f"page image U={units}", word & 0xFFFF == expected, f"beam {beam} channel {channel}")
    # channel 1, slot 3 at U = 4 lives at address 7; units 2 and 3 share memory 1
    memories = page_image(az, el, 0x2000, 0x4000, tapers, 0, 4)
    expected = (weight_word(weight(az, el, 0x2000, 0x4000, tapers[1], 0, 15, 1)) << 16) | \
        weight_word(weight(az, el, 0x2000, 0x4000, tapers[1], 0, 11, 1))
    check("page image address", memories[1][7] == expected)


def test_beam_forming():
    spacing_az, spacing_el = 0x2000, 0x4000
    az, el = 0x0400, 0x0200
    w_i, w_q = page_weights(az, el, spacing_az, spacing_el, (255,) * 32)
    for part, beam in ((0, 0), (1, 6), (3, 15)):
        gx, gy = beam_position(part, beam)
        target_az = az + (gx - 3.5) * spacing_az
        target_el = el + (gy - 3.5) * spacing_el
        samples = plane_wave(target_az, target_el, 100)
        beams = form_beams(w_i, w_q, samples)
        magnitude = math.hypot(*beams[part][beam])
        expected = 255 * 127 / 256 * 100
        check("beam at own direction", abs(magnitude / expected - 1) < 0.015,
              f"part {part} beam {beam}: {magnitude:.0f} against {expected:.0f}")
        neighbour = beams[part][beam ^ 1]
        check("neighbour beam in null", math.hypot(*neighbour) < 0.05 * expected)
        weights = [(int(w_i[part, beam, c]), int(w_q[part, beam, c])) for c in range(32)]
        check("scalar and vector beams", form_beam(weights, samples) == beams[part][beam])
    check("power", beam_power((-300, 400)) == 250000)


def test_tracked_and_filter():
    fields = tracked_sample((1, -1), (2, 0), (3, 5), (-1, 2))
    # sum_i = (5 + 2) >> 2 = 1, daz_i = (4 - 1 + 2) >> 2 = 1, del_i = (3 - 2 + 2) >> 2 = 0
    # sum_q = (6 + 2) >> 2 = 2, daz_q = (4 - 2 + 2) >> 2 = 1, del_q = (-1 - 7 + 2) >> 2 = -2
    check("tracked sample", fields == (1, 2, 1, 1, 0, -2), str(fields))
    check("discriminator zero sum", discriminator((100, 0), (0, 0)) == 0)
    check("discriminator saturates", discriminator((400, 0), (100, 0)) == 32767)
    check("discriminator floor of magnitude", discriminator((-1, 0), (3, 0)) == -10922)
    check("filter wraps", loop_filter_step(1000, 0, 10, 4096, 0) == (0, 125, 65421))
    check("integrator clamps", loop_filter_step(32767, 2**31 - 10, 0, 0, 65535)[0] == 2**31 - 1)
    check("scan steps", scan_step_steering(6, 0xFF00, 0x100, 0x0800, 0x2000) == (0x0F00, 0x2100))


def test_peak_search_order():
    bins = {(s, p, k): 0 for s in range(3) for p in range(4) for k in range(16)}
    check("empty frame", peak_search(bins, 3) == [(0, 0, 0)] * 4)
    bins[(0, 0, 5)] = 100
    bins[(0, 1, 5)] = 100
    bins[(1, 0, 0)] = 100
    bins[(2, 3, 15)] = 200
    bins[(2, 2, 0)] = 100
    peaks = peak_search(bins, 3)
    # part 0 beam 5 is global beam 9 and part 1 beam 5 is 13, in one bank word
    expected = [(200, 2, 63), (100, 0, 9), (100, 0, 13), (100, 1, 0)]
    check("peak tie order", peaks == expected, str(peaks))
    check("wrong tie order is detected", peaks != [(200, 2, 63), (100, 0, 13), (100, 0, 9), (100, 1, 0)])
    words = peak_report_words(3, 7, peaks)
    check("peak report", words[0] == 0x10020007 and words[1] == 0x23F and words[2] == 200)


def test_checker_sees_a_wrong_value():
    before = len(failures)
    check("deliberately wrong weight", weight(0x1234, 0xF000, 0x2000, 0x4000, 200, 1, 6, 20) == (-57, -80))
    caught = len(failures) == before + 1
    del failures[before:]
    check("checker reports a wrong value", caught)


def test_reset_and_receiver():
    bench = Bench()
    first = bench.reset()
    bench.place(first - 1, smp_cfg=1, smp_data=0x8000 | ADDR_RX_ERRORS)
    start = first
    bench.vector(start, [(1, 1)] * 32)
    bench.place(start + 2, smp_first=0, smp_data=0)              # early, abandons vector 0
    start2 = start + 200
    bench.vector(start2, [(1, 1)] * 32)
    bench.place(start2 + 200, smp_first=1, smp_last=1)            # malformed
    bench.place(start2 + 210, smp_data=5)                         # no vector in progress
    bench.read(start2 + 220, ADDR_RX_ERRORS)
    model = bench.run_to(start2 + 400)
    check("word before release ignored", model.vectors[0].first_cycle == first)
    check("early word abandons", model.vectors[0].abandoned and model.vectors[1].t0 == start2 + 124)
    check("one tracked sample", len(model.tracked) == 1 and model.tracked[0].cycle == start2 + 124 + 13)
    # channels 1 to 31 of the abandoned vector find no vector in progress
    check("rx errors", model.messages[READ] == [[0x30000065, (1 << 8) | 33]], str(model.messages[READ]))


def tracking_bench(ctrl_data_cycle=None, ends_out=None, mac_units=4, vectors=12):
    bench = Bench(mac_units)
    start = bench.reset() + 8
    bench.write(start - 6, ADDR_KP, 4096)
    bench.write(start - 4, ADDR_CTRL, 2)
    samples = plane_wave(300, -200, 100)
    ends = [bench.vector(start + 512 // mac_units * n, samples) for n in range(vectors)]
    if ctrl_data_cycle is not None:
        header = ctrl_data_cycle - 1
        while header in bench.words:
            header -= 1
        bench.place(header, smp_cfg=1, smp_data=ADDR_CTRL)
        bench.place(ctrl_data_cycle, smp_cfg=1, smp_data=2)
    return bench, ends


def test_worst_case_page_protocol():
    # a CTRL data word at t0 + offset is issued at t0 + offset + 2
    bench, ends = tracking_bench()
    model = bench.run_to(ends[-1] + 80)
    update = model.filter_updates[1]
    n = update.vector
    t0 = ends[n]
    page = model.vectors[n].tag.issue
    page_edge = model.steering[page].cycle
    check("steady tracking swaps with n + 3", figures(model)["weight_update_vectors"] == 3)
    check("update of vector n issued at t0 + 64", update.cycle == t0 + 64, str(update))

    # a command issued after vector n's page, up to the update's own edge, cancels the update
    for issued in (page_edge + 1, t0 - 3, t0, t0 + 1, t0 + 64):
        bench, ends = tracking_bench(issued - 2)
        model = bench.run_to(ends[-1] + 80)
        check(f"command at t0 + {issued - t0} cancels the update", all(u.vector != n for u in model.filter_updates),
              str([u for u in model.filter_updates if u.vector == n]))
        check("no update waits behind another page", figures(model)["weight_update_vectors"] == 3,
              str(figures(model)))
    bench, ends = tracking_bench(t0 + 63)
    model = bench.run_to(ends[-1] + 80)
    check("command at t0 + 65 keeps the update", any(u.vector == n and u.cycle == t0 + 64 for u in model.filter_updates))


def test_half_rate_page_protocol():
    # a CTRL data word at t0 + offset is issued at t0 + offset + 2
    bench, ends = tracking_bench(mac_units=2)
    model = bench.run_to(ends[-1] + 80)
    update = model.filter_updates[1]
    n = update.vector
    t0 = ends[n]
    rebuild = next(r for r in model.rebuilds if r.tag.issue == update.issue)
    swap = next(s for s in model.swaps if s.tag.issue == update.issue)
    page_edge = model.steering[model.vectors[n].tag.issue].cycle
    check("U=2 update issued at t0 + 68", update.cycle == t0 + 68, str(update))
    check("U=2 steady rebuild from t0 + 70, seen ready at t0 + 202",
          rebuild.start == t0 + 70 and rebuild.ready + 1 == t0 + 202, str(rebuild))
    check("U=2 steady swap with n + 2 at t0 + 265", swap.vector == n + 2 and swap.cycle == t0 + 265, str(swap))

    # cancel window, from the edge after vector n's page to the issue edge, where the command wins
    for issued, kept in ((page_edge + 1, False), (t0, False), (t0 + 1, False), (t0 + 68, False), (t0 + 69, True)):
        bench, ends = tracking_bench(issued - 2, mac_units=2)
        model = bench.run_to(ends[-1] + 80)
        updates = [u for u in model.filter_updates if u.vector == n]
        check(f"U=2 command issued at t0 + {issued - t0} {'keeps' if kept else 'cancels'} the update",
              bool(updates) == kept and all(u.cycle == t0 + 68 for u in updates), str(updates))
        check("U=2 no update waits behind another page", figures(model)["weight_update_vectors"] == 2,
              str(figures(model)))


def test_command_behind_track_page():
    # a command 20 edges after an update: the update's page is swapped in first and does not advance the
    # filter, and the command's page does, so one track page stays in flight
    for units in (2, 4):
        bench, ends = tracking_bench(mac_units=units)
        model = bench.run_to(ends[-1] + 80)
        update = model.filter_updates[1]
        bench, ends = tracking_bench(update.cycle + 18, mac_units=units, vectors=30)
        model = bench.run_to(ends[-1] + 80)
        command = next(u for u in model.steering if u.cycle == update.cycle + 20)
        stale = next(s for s in model.swaps if s.tag.issue == update.issue)
        fresh = next(s for s in model.swaps if s.tag.issue == command.tag.issue)
        advanced = [u.vector for u in model.filter_updates if u.cycle > update.cycle]
        check(f"U={units} update page in use before the command page", stale.vector < fresh.vector,
              f"{stale} {fresh}")
        check(f"U={units} only the command page advances the filter", advanced and advanced[0] == fresh.vector,
              f"{advanced} {stale} {fresh}")
        swapped = [s.tag.issue for s in model.swaps]
        later = [u for u in model.filter_updates if u.cycle > update.cycle and u.issue in swapped]
        check(f"U={units} every later update's page follows the page that formed its vector",
              len(later) >= 3 and all(swapped.index(u.issue) == swapped.index(model.vectors[u.vector].tag.issue) + 1
                                      for u in later), str(later))


def test_search_after_search():
    # an eight-step frame followed by a one-step frame whose last power enters 256 edges later: the second
    # search starts when the first has ended and its result has been taken
    for units in (2, 4):
        bench = Bench(units)
        first = bench.reset()
        bench.write(first, ADDR_THRESH_HI, 0xFFFF)
        bench.write(first + 2, 0x44, 0xFFFF)
        bench.write(first + 4, ADDR_SCAN_STEPS, 7)
        bench.write(first + 6, ADDR_DWELL, 0)
        bench.write(first + 8, ADDR_CTRL, 1)
        spacing = 512 // units
        samples = plane_wave(1000, 2000, 80)
        start = first + 40
        vectors = 8 * (2 if units == 4 else 1) + 14
        ends = [bench.vector(start + spacing * k, samples) for k in range(vectors)]
        bench.write(ends[3] + 2, ADDR_SCAN_STEPS, 0)
        model = bench.run_to(ends[-1] + 600)
        done = model.frames_completed
        check(f"U={units} frames complete", len(done) >= 4 and done[0][1] == 8 and done[1][1] == 1, str(done))
        gaps = [b[0] - a[0] for a, b in zip(done, done[1:])]
        check(f"U={units} one-step frame 256 edges after the eight-step frame", gaps[0] == 256, str(gaps))
        check(f"U={units} every frame searched", len(model.searches) == len(done), f"{model.searches} {done}")
        check(f"U={units} first search ends at its own edge", model.searches[0] == done[0][0] + 5 + 256 + 11,
              str(model.searches))
        check(f"U={units} second search starts at the first one's end", model.searches[1] == model.searches[0] + 43,
              str(model.searches))
        check(f"U={units} later searches at their own edges",
              all(end == complete[0] + 5 + 43 for end, complete in zip(model.searches[2:], done[2:])))


def test_newest_held_update():
    bench = Bench()
    first = bench.reset()
    for number, az in enumerate((100, 200, 300)):
        bench.write(first + 4 * number, ADDR_TRACK_AZ, az)
        bench.write(first + 4 * number + 2, ADDR_CTRL, 2)
    start = first + 20
    ends = [bench.vector(start + 128 * n, plane_wave(0, 0, 80)) for n in range(5)]
    model = bench.run_to(ends[-1] + 40)
    rebuilt = [(r.tag.issue, r.start) for r in model.rebuilds]
    first_swap = model.swaps[0]
    check("only the newest held update is rebuilt", [issue for issue, _ in rebuilt[:2]] == [0, 2], str(rebuilt))
    check("held update starts as the swap takes effect", rebuilt[1][1] == first_swap.cycle + 2)
    check("newest page used", model.steering[model.swaps[1].tag.issue].az == 300)


def test_half_rate_figures():
    bench = Bench(mac_units=2)
    start = bench.reset() + 4
    bench.write(start - 3, ADDR_CTRL, 2)
    ends = [bench.vector(start + 256 * n, plane_wave(0, 0, 80)) for n in range(8)]
    model = bench.run_to(ends[-1] + 40)
    result = figures(model)
    check("U=2 figures", result == dict(vector_cycles=256, mac_units=2, track_latency_cycles=17,
                                        weight_update_vectors=2), str(result))


def test_power_controller():
    low_from = 400
    bench = Bench(pwr_on=lambda cycle: int(cycle < low_from))
    first = bench.reset()
    model = bench.run_to(600)
    clamp = [out["acq_clamp"] for out in bench.outputs]
    # rst_n rises before edge 2: controller sees the request at 6, reset edges 7 to 22,
    # clamps release at 23 and acq_clamp falls at 24
    check("clamp release", clamp[first + 19] == 1 and clamp[first + 20] == 0, str(clamp[first + 15:first + 24]))
    # acq_pwr_on low at 400: synchronizer output falls at 401, clamps engage at 402, acq_clamp at 403
    check("clamp engage", clamp[low_from + 2] == 0 and clamp[low_from + 3] == 1, str(clamp[low_from:low_from + 6]))
    check("region off", not model.region_on())


def test_report_fifo_back_pressure():
    bench = Bench(ready=lambda cycle: 0)
    first = bench.reset()
    cycle = first
    for _ in range(6):
        bench.write(cycle, ADDR_STATUS_REQ, 0)
        cycle += 10
    bench.read(cycle, ADDR_CTRL)
    bench.read(cycle + 1, ADDR_CTRL)
    model = bench.run_to(cycle + 40)
    check("five status messages fit", len(model.messages[STATUS]) == 5)
    check("status and reads dropped", model.drops_status == 1 and model.drops_read == 2,
          f"{model.drops_status} {model.drops_read}")
    check("fifo holds 15 words", len(model.fifo) == 15 and model.committed == 15)

    bench = Bench()
    first = bench.reset()
    bench.write(first, ADDR_STATUS_REQ, 0)
    bench.read(first + 2, ADDR_RPT_DROPS)
    bench.read(first + 3, ADDR_CTRL)
    bench.read(first + 4, ADDR_ORIGIN)
    model = bench.run_to(first + 40)
    # the status message holds the FIFO while the first read waits, so the later reads are dropped
    check("read while a read waits is dropped", model.drops_read == 2 and len(model.messages[READ]) == 1)
    words = [word for _, word, _ in model.transfers]
    expected = model.messages[STATUS][0] + model.messages[READ][0]
    check("messages leave whole", words == expected, f"{words}")


def full_fifo_bench(ready, statuses=5):
    """Status messages with rpt_ready low until they hold 3 * statuses words; returns the bench and its next free cycle."""
    bench = Bench(ready=ready)
    cycle = bench.reset()
    for _ in range(statuses):
        bench.write(cycle, ADDR_STATUS_REQ, 0)
        cycle += 10
    return bench, cycle


def test_room_counted_before_grant_edge():
    # 15 words held; a read's header enters at r + 1 and its response is decided at r + 2
    for leaves, written in ((2, False), (1, True), (None, False)):
        r = None
        bench, r = full_fifo_bench(lambda cycle: int(r is not None and leaves is not None and cycle == r + leaves))
        bench.read(r, ADDR_SCAN_DAZ)
        model = bench.run_to(r + 2)
        if not check("fifo holds 15 words before the grant", len(model.fifo) == 15 - int(leaves == 1),
                     f"{len(model.fifo)} words"):
            continue
        model = bench.run_to(r + 3)
        check("room before the grant's edge", (model.drops_read == 0) == written
              and len(model.messages[READ]) == 0 and (model.writer is not None) == written,
              f"word out at r + {leaves}: {model.drops_read} drops, writer {model.writer}")


def test_rpt_drops_read_at_its_drop():
    # seven read responses hold 14 words, so a status message drops and a read still fits
    bench = Bench(ready=lambda cycle: 0)
    first = bench.reset()
    for number in range(7):
        bench.read(first + 3 * number, ADDR_SCAN_DAZ)
    c = first + 30
    bench.write(c, ADDR_STATUS_REQ, 0)
    bench.read(c + 3, ADDR_RPT_DROPS)
    model = bench.run_to(c + 4)
    check("no status drop before c + 4", model.drops_status == 0 and len(model.fifo) == 14)
    model = bench.run_to(c + 5)
    check("status drop at c + 4", model.drops_status == 1, str(model.drops_status))
    model = bench.run_to(c + 10)
    check("RPT_DROPS read at its drop's edge takes the count before it",
          model.messages[READ][-1] == [0x30000066, 0x0000], str(model.messages[READ][-1]))
    check("RPT_DROPS after the drop", model.register_value(ADDR_RPT_DROPS) == 0x0001)

    # a read response dropped at r + 2 with a word leaving there, and RPT_DROPS read at that edge
    r = None
    bench, r = full_fifo_bench(lambda cycle: int(r is not None and cycle == r + 2))
    bench.read(r, ADDR_SCAN_DAZ)
    bench.read(r + 1, ADDR_RPT_DROPS)
    model = bench.run_to(r + 10)
    check("RPT_DROPS read at a read drop's edge takes the count before it",
          model.drops_read == 1 and model.messages[READ] == [[0x30000066, 0x0000]], str(model.messages[READ]))


def peak_path_bench(ready, entry=None, frames=2):
    """A one-step scan at dwell 2 to the end of its frame `frames - 1`; ACQ_STATUS read with its header
    entering at D + entry, where D is that frame's search end. Returns the bench, D and the last cycle.

    The first scan page is swapped in at the third vector.
    """
    bench = Bench(ready=ready)
    first = bench.reset()
    start = first + 40
    bench.write(first, ADDR_SCAN_STEPS, 0)
    bench.write(first + 2, ADDR_DWELL, 2)
    bench.write(start - 6, ADDR_CTRL, 1)
    t0 = [bench.vector(start + 128 * n, plane_wave(0, 0x1000, 50)) for n in range(2 + 2 * frames)][-1]
    # the search reads 32 * S words and ends two edges before the handover edge t0 + 152 + 32 * S
    done = t0 + 150 + 32
    if entry is not None:
        bench.read(done + entry - 1, ADDR_ACQ_STATUS)
    return bench, done, done + 40


def test_peak_report_path_edges():
    # rpt_ready low: the first frame's report is written and the second's is dropped
    values = {}
    for entry in (0, 1, 2, 3):
        bench, done, end = peak_path_bench(lambda cycle: 0, entry)
        model = bench.run_to(end)
        values[entry] = model.messages[READ][-1][1] if model.messages[READ] else None
    check("frame counts from its search's end, drop two edges after the decision",
          values == {0: 0x0001, 1: 0x0002, 2: 0x0002, 3: 0x0102}, str({k: hex(v or 0) for k, v in values.items()}))

    bench, done, end = peak_path_bench(lambda cycle: 0)
    model = bench.run_to(done + 1)
    check("report requested at the search's end", model.waiting[PEAK] is not None and model.region_frames == 2)
    model = bench.run_to(done + 2)
    check("drop decided at D + 1", model.waiting[PEAK] is None and model.region_peak_drops == 0)
    model = bench.run_to(done + 3)
    check("drop counted at D + 2", model.region_peak_drops == 1)

    # rpt_ready high: granted at D + 1 ahead of a read whose header enters then, word 0 written at D + 3
    bench, done, end = peak_path_bench(lambda cycle: 1, 1)
    model = bench.run_to(end)
    order = [(cycle, source) for cycle, source, _ in model.commits if cycle > done]
    check("peak report granted at D + 1, words from D + 3", order == [(done + 11, PEAK), (done + 13, READ)], str(order))



def place_write(bench, data_cycle, address, value):
    """A write whose data word is taken at data_cycle, so that it takes effect at data_cycle + 1."""
    header = data_cycle - 1
    while header in bench.words:
        header -= 1
    bench.place(header, smp_cfg=1, smp_data=address)
    bench.place(data_cycle, smp_cfg=1, smp_data=value)


def test_gains_taken_nine_edges_before_the_issue():
    bench, ends = tracking_bench()
    model = bench.run_to(ends[-1] + 80)
    update = model.filter_updates[1]
    issue = update.cycle
    check("update issued at t0 + 64", issue == ends[update.vector] + 64, str(update))
    old = model.steering[update.issue]
    for address, value in ((ADDR_KP, 9000), (ADDR_KI, 3000)):
        steering = {}
        for effect in (issue - 30, issue - 10, issue - 9):
            bench, ends = tracking_bench()
            if effect - 1 in bench.words:
                check("gain write clear of the sample words", False, f"edge {effect - 1}")
                continue
            place_write(bench, effect - 1, address, value)
            model = bench.run_to(issue + 1)
            last = model.filter_updates[-1]
            steering[issue - effect] = model.steering[last.issue] if last.cycle == issue else None
        check("gain changes the update", steering[30] is not None and steering[30] != old, f"{address:02x}")
        check("gain written at issue - 10 is used", steering[10] == steering[30], f"{address:02x}")
        check("gain written at issue - 9 is not", steering[9] == old, f"{address:02x}")


def reads_until(bench, start, stop, address=ADDR_ACQ_STATUS):
    for cycle in range(start, stop):
        if cycle not in bench.words:
            bench.read(cycle, address)


def test_waiting_peak_report_replaced():
    # reads on every free edge hold the FIFO, so the first frame's report waits for the second's
    bench, done, end = peak_path_bench(lambda cycle: 1, frames=3)
    model = bench.run_to(end)
    searches = list(model.searches)
    check("three frames searched", len(searches) == 3, str(searches))
    first, second = searches[1], searches[2]

    bench, done, end = peak_path_bench(lambda cycle: 1, frames=3)
    reads_until(bench, first - 20, second + 4)
    model = bench.run_to(second)
    waiting = model.waiting[PEAK]
    check("first report waits", waiting is not None and waiting[0] & 0xFFFF == 2 and model.region_peak_drops == 0)
    model = bench.run_to(second + 1)
    check("second search replaces it and counts at its edge",
          model.waiting[PEAK][0] & 0xFFFF == 3 and model.region_peak_drops == 1)
    model = bench.run_to(end + 40)
    reports = [words[0] & 0xFFFF for words in model.messages[PEAK]]
    check("newest report delivered", reports == [1, 3], str(reports))
    check("searched equals delivered plus dropped",
          model.region_frames == len(reports) + model.region_peak_drops)
    answers = [words[1] for words in model.messages[READ]]
    check("ACQ_STATUS read at the replacement's edge takes the count before it",
          0x0002 in answers and 0x0103 in answers and 0x0003 not in answers, str([hex(a) for a in answers]))

    # the reads stopped at each edge before the second search: its report is granted, dropped or replaces
    outcomes = set()
    for ready in (1, 0):
        for stop in range(second - 12, second + 1):
            bench, done, end = peak_path_bench(lambda cycle, ready=ready: ready, frames=3)
            if ready == 0:
                bench.ready = lambda cycle, stop=stop: int(cycle < stop - 40)
            reads_until(bench, first - 20, stop)
            model = bench.run_to(second + 1)
            writer = model.writer
            if writer is not None and writer[0] == PEAK and writer[2] < 0:
                outcomes.add("grant")
                check("grant at the search's edge writes the new report", writer[1][0] & 0xFFFF == 3
                      and model.region_peak_drops == 1)
            if model.peak_drop_cycle == second:
                outcomes.add("drop")
                check("drop at the search's edge counts the old report there", model.region_peak_drops == 1
                      and model.waiting[PEAK] is None)
                model = bench.run_to(second + 2)
                check("and the new one at the next edge", model.region_peak_drops == 2)
            model = bench.run_to(end + 60)
            check("searched equals delivered plus dropped", model.region_frames
                  == len(model.messages[PEAK]) + model.region_peak_drops,
                  f"stop {stop}: {model.region_frames} {len(model.messages[PEAK])} {model.region_peak_drops}")
    check("search met the grant and the drop", outcomes == {"grant", "drop"}, str(outcomes))


def test_word_offered_the_edge_after_its_commit():
    bench = Bench(ready=lambda cycle: 0)
    first = bench.reset()
    bench.write(first, ADDR_STATUS_REQ, 0)
    model = bench.run_to(first + 20)
    commit = model.commits[0][0]
    outputs = bench.outputs
    check("not offered at the commit's edge", outputs[commit]["rpt_valid"] == 0
          and outputs[commit + 1]["rpt_valid"] == 1, str([o["rpt_valid"] for o in outputs[commit - 1:commit + 3]]))

    # taken at the first edge it can be, or offered alone at the edge after the commit: 14 or 13 words
    for ready_at, status_fits in ((commit + 1, False), (commit + 2, True)):
        bench = Bench(ready=lambda cycle, ready_at=ready_at: int(cycle == ready_at))
        first = bench.reset()
        bench.write(first, ADDR_STATUS_REQ, 0)
        bench.write(first + 20, ADDR_STATUS_REQ, 0)
        for number in range(4):
            bench.read(first + 30 + 3 * number, ADDR_SCAN_DAZ)
        bench.write(first + 50, ADDR_STATUS_REQ, 0)
        model = bench.run_to(first + 49)
        check("words held at the margin", len(model.fifo) == 13 + int(not status_fits), str(len(model.fifo)))
        model = bench.run_to(first + 60)
        check("status at the margin", (model.drops_status == 0) == status_fits,
              f"ready at commit + {ready_at - commit}: {model.drops_status} drops")

def test_status_request_latency():
    bench = Bench()
    first = bench.reset()
    bench.write(first, ADDR_STATUS_REQ, 0)
    bench.read(first + 2, ADDR_CTRL)
    bench.read(first + 5, ADDR_CTRL)
    bench.read(first + 7, ADDR_CTRL)
    model = bench.run_to(first + 40)
    # the data word enters the distribution register at first + 2 and word 0 is written at first + 4
    status = next(cycle for cycle, source, _ in model.commits if source == STATUS)
    check("status granted at the second edge", status == first + 4 + 2, f"committed at {status}")
    # the first read waits behind the status message until its grant at first + 7
    check("read behind the status message", model.drops_read == 1 and len(model.messages[READ]) == 2,
          f"{model.drops_read} {len(model.messages[READ])}")


def test_origin_write_at_t0():
    bench = Bench()
    first = bench.reset()
    start = first + 8
    ends = [bench.vector(start + 128 * n, plane_wave(0, 0, 80)) for n in range(3)]
    bench.write(ends[0] - 2, ADDR_ORIGIN, 0x22)
    bench.write(ends[1] + 1, ADDR_ORIGIN, 0x44)
    model = bench.run_to(ends[-1] + 40)
    origins = [vector.origin for vector in model.vectors]
    check("origin written at t0 is used", origins == [0x22, 0x22, 0x44], str([hex(o) for o in origins]))


def test_shift_write_at_power_entry():
    bench, ends = scan_bench(steps=1, dwell=2)
    model = bench.run_to(ends[-1] + 400)
    vector = next(v for v in model.vectors if v.tag is not None and v.tag.kind == "scan"
                  and v.tag.step == 0 and v.index == 1)
    beam = 2
    entry = vector.t0 + 14 + model.power_spacing * beam

    # header placed early to stay clear of the sample words
    bench, ends = scan_bench(steps=1, dwell=2)
    bench.place(entry - 3, smp_cfg=1, smp_data=ADDR_PWR_SHIFT)
    bench.place(entry - 1, smp_cfg=1, smp_data=3)
    model = bench.run_to(entry + 9)
    for k, shift in ((beam - 1, 0), (beam, 3), (beam + 1, 3)):
        expected = [beam_power(vector.beams[part][k]) >> shift for part in range(4)]
        found = [model.frame_bins.get((0, part, k)) for part in range(4)]
        check("shift written at the power's entry", found == expected, f"beam {k}: {found} {expected}")


def scan_bench(pwr_on=None, threshold=0xFFFF, steps=2, dwell=2, frames=2):
    bench = Bench(pwr_on=pwr_on)
    first = bench.reset()
    start = first + 40
    bench.write(first, ADDR_SCAN_STEPS, steps - 1)
    bench.write(first + 2, ADDR_DWELL, dwell)
    bench.write(first + 4, ADDR_SCAN_AZ, 0x0100)
    bench.write(first + 6, ADDR_THRESH_HI, threshold)
    bench.write(start - 6, ADDR_CTRL, 1)
    # target near beam (5, 2) of step 1
    target = (0x0100 + 0x0800 + 1.5 * 0x2000, -1.5 * 0x4000)
    count = 3 + steps * dwell * frames
    ends = [bench.vector(start + 128 * n, plane_wave(*target, 90)) for n in range(count)]
    return bench, ends


def test_scan_and_handover():
    bench, ends = scan_bench(threshold=0)
    model = bench.run_to(ends[-1] + 400)
    tags = [v.tag for v in model.vectors]
    scan_steps = [t.step for t in tags if t is not None and t.kind == "scan"]
    check("dwell of two vectors per step", scan_steps[:4] == [0, 0, 1, 1], str(scan_steps))
    for swap in model.swaps:
        if swap.tag.kind == "scan" and swap.cycle < 1000:
            successor = next((u for u in model.steering if u.cycle > swap.cycle), None)
            check("successor one edge after the swap", successor is not None and successor.cycle == swap.cycle + 1)
    check("one peak report", len(model.messages[PEAK]) >= 1)
    if not model.messages[PEAK]:
        return
    report = model.messages[PEAK][0]

    # integrate the frame again from the vectors' own beams
    frame = [v for v in model.vectors if v.tag is not None and v.tag.kind == "scan" and v.tag.frame == 0]
    bins = {}
    for vector in frame:
        if vector.index > vector.tag.dwell:
            continue
        for part in range(4):
            for beam in range(16):
                key = (vector.tag.step, part, beam)
                power = beam_power(vector.beams[part][beam])
                bins[key] = power if vector.index == 1 else min(bins[key] + power, 2**32 - 1)
    peaks = peak_search(bins, 2)
    check("peak report content", report == peak_report_words(2, 1, peaks), f"{report} {peaks}")
    check("strongest beam near target", peaks[0][1] == 1 and peaks[0][2] == 2 * 8 + 5, str(peaks))

    last = frame[-1]
    handover = next(u for u in model.steering if u.tag.kind == "track")
    check("handover at t0 + 152 + 32S", handover.cycle == last.t0 + 152 + 64, f"{handover.cycle} {last.t0}")
    check("handover steering", (handover.az, handover.el) == scan_step_steering(1, 0x0100, 0, 0x0800, 0x2000))
    check("origin handed over", model.regs[ADDR_ORIGIN] == 0x25)
    check("state track", model.state == 2 and model.messages[STATUS][-1][0] >> 26 == (2 << 2 | 2))


def saturated(count):
    return min(count, 255)


def test_receiver_counters_saturate():
    # each round is an accepted first word, an early word and a word with no vector in progress
    bench = Bench()
    first = bench.reset()
    rounds = 260
    period = 2 * bench.slots
    for number in range(rounds):
        start = first + period * number
        bench.place(start, smp_first=1, smp_data=1)
        bench.place(start + 2, smp_data=2)
        bench.place(start + bench.slots, smp_data=3)
    wrong = []
    for number in range(1, rounds + 1):
        model = bench.run_to(first + period * number + 2)
        value = model.register_value(ADDR_RX_ERRORS)
        if value != (saturated(number) << 8) | saturated(number):
            wrong.append((number, hex(value)))
    check("receiver counters saturate at 255", not wrong, str(wrong[:4]))


def test_report_drops_saturate():
    # rpt_ready stays low, so the first eight read responses fill the FIFO and every later message drops
    bench = Bench(ready=lambda cycle: 0)
    first = bench.reset()
    requests = 270
    wrong = []
    for number in range(1, requests + 1):
        start = first + 4 * (number - 1)
        bench.read(start, ADDR_CTRL)
        model = bench.run_to(start + 4)
        dropped = number - len(model.messages[READ])
        if model.register_value(ADDR_RPT_DROPS) != saturated(dropped) << 8:
            wrong.append((dropped, hex(model.register_value(ADDR_RPT_DROPS))))
    check("read drops pass 256", dropped > 256, str(dropped))
    check("read drops saturate at 255", not wrong, str(wrong[:4]))

    base = first + 4 * requests
    wrong = []
    for number in range(1, requests + 1):
        start = base + 6 * (number - 1)
        bench.write(start, ADDR_STATUS_REQ, 0)
        model = bench.run_to(start + 6)
        dropped = number - len(model.messages[STATUS])
        if model.register_value(ADDR_RPT_DROPS) != (255 << 8) | saturated(dropped):
            wrong.append((dropped, hex(model.register_value(ADDR_RPT_DROPS))))
    check("status drops pass 256", dropped > 256, str(dropped))
    check("status drops saturate at 255", not wrong, str(wrong[:4]))


def test_peak_drops_saturate():
    # both region counts are preset near the top once the region is on, so that a short scan passes them
    bench = Bench(ready=lambda cycle: 0)
    first = bench.reset()
    start = first + 40
    bench.write(first, ADDR_SCAN_STEPS, 0)
    bench.write(first + 2, ADDR_DWELL, 2)
    bench.write(start - 6, ADDR_CTRL, 1)
    ends = [bench.vector(start + 128 * n, plane_wave(0, 0x1000, 50)) for n in range(40)]
    model = bench.run_to(start)
    if not check("region on before the scan", model.region_on()):
        return
    model.region_peak_drops = model.region_frames = 250

    # a frame's report is committed or dropped well within 20 edges of its search
    readings = {}
    searched = model.region_frames
    checkpoints = []
    for cycle in range(start, ends[-1] + 400):
        model = bench.run_to(cycle + 1)
        if model.region_frames != searched:
            searched = model.region_frames
            checkpoints.append(cycle + 20)
        if checkpoints and checkpoints[0] == cycle:
            checkpoints.pop(0)
            value = model.register_value(ADDR_ACQ_STATUS)
            idle = model.writer is None and model.waiting[PEAK] is None
            readings[model.region_frames - len(model.messages[PEAK])] = (value >> 8, value & 0xFF,
                                                                         model.region_frames, idle)

    check("first report committed", [words[0] & 0xFFFF for words in model.messages[PEAK]] == [251],
          str(model.messages[PEAK]))
    check("no report discarded", not model.discarded_peaks)
    for dropped in (254, 255, 256, 257):
        reading = readings.get(dropped)
        check(f"peak drops after drop {dropped}", reading is not None and reading[3]
              and reading[0] == saturated(dropped), str(reading))
    frames = sorted((reading[2], reading[1]) for reading in readings.values())
    check("frames searched pass 256", frames and frames[-1][0] > 257, str(frames))
    check("frames searched wrap modulo 256", all(field == total % 256 for total, field in frames), str(frames))


def test_clamp_discards_peak_report():
    bench, ends = scan_bench()
    model = bench.run_to(ends[-1] + 400)
    peaks = [cycle for cycle, source, _ in model.commits if source == PEAK]
    check("peak report committed", len(peaks) >= 1)
    if not peaks:
        return
    commit = peaks[0]
    # acq_pwr_on low at edge x engages the clamps at x + 2, and the FIFO sees them at x + 3
    for seen in range(commit - 10, commit + 2):
        bench, ends = scan_bench(pwr_on=lambda cycle: int(cycle < seen - 3))
        model = bench.run_to(ends[-1] + 400)
        committed = [m for m in model.commits if m[1] == PEAK and m[0] <= commit]
        if seen > commit:
            check("peak report before the clamps", len(committed) == 1, f"seen {seen}")
        elif seen > commit - 9:
            check("peak report discarded", committed == [] and len(model.discarded_peaks) == 1,
                  f"seen {seen}: {len(committed)} {len(model.discarded_peaks)}")
        transferred = [word for _, word, _ in model.transfers]
        sent = [word for _, source, words in model.commits for word in words]
        check("only whole messages leave", transferred == sent[:len(transferred)])


def test_lock_sum_in_phase():
    for az, el in ((0, 0), (0x1234, 0xF100)):
        w_i, w_q = page_weights(az, el, 0x2000, 0x4000, (255,) * 32)
        signed_az = az - 2**16 if az >= 2**15 else az
        signed_el = el - 2**16 if el >= 2**15 else el
        beams = form_beams(w_i, w_q, plane_wave(signed_az, signed_el, 100))
        cluster = [beams[0][15], beams[1][12], beams[2][3], beams[3][0]]
        coherent = sum(math.hypot(*b) for b in cluster) / 4
        fields = tracked_sample(*cluster)
        check("cluster adds in phase", math.hypot(*fields[0:2]) > 0.99 * coherent,
              f"{math.hypot(*fields[0:2]):.0f} against {coherent:.0f}")
        check("no error at lock", max(abs(e) for e in errors(fields)) < 200, str(errors(fields)))


def test_loop_gains():
    slope_az = discriminator_slope("az")
    slope_el = discriminator_slope("el")
    check("azimuth slope", 7.0 < slope_az < 9.0, str(slope_az))
    check("elevation slope", 3.0 < slope_el < 4.8, str(slope_el))
    for slope in (7.9, 3.8):
        check("recommended gains stable", loop_stable(4096, 1024, slope)
              and max(abs(loop_roots(4096, 1024, slope))) < 0.8)
    check("unstable gains detected", not loop_stable(9000, 0, 7.9) and not loop_stable(4096, 9000, 7.9))


def test_closed_loop():
    bench = Bench()
    first = bench.reset()
    start = first + 20
    bench.write(first, ADDR_KP, 4096)
    bench.write(first + 2, ADDR_KI, 1024)
    bench.write(first + 4, ADDR_TRACK_AZ, 0)
    bench.write(first + 6, ADDR_TRACK_EL, 0)
    bench.write(first + 8, ADDR_CTRL, 2)
    target = (1500, -1200)
    import numpy as np
    rng = np.random.default_rng(7)
    ends = [bench.vector(start + 128 * n, plane_wave(*target, 100, noise=2.0, rng=rng)) for n in range(60)]
    model = bench.run_to(ends[-1] + 80)
    final = model.steering[-1]
    error_az = (final.az - target[0] + 2**15) % 2**16 - 2**15
    error_el = (final.el - target[1] + 2**15) % 2**16 - 2**15
    check("loop locks on target", abs(error_az) < 60 and abs(error_el) < 120, f"{error_az} {error_el}")
    check("loop updates every three vectors", figures(model)["weight_update_vectors"] == 3)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_") and callable(value)]
    for test in tests:
        try:
            test()
        except Exception:
            failures.append(f"{test.__name__} raised\n{traceback.format_exc()}")
    for failure in failures:
        print("FAIL", failure)
    print(f"{checks} checks, {len(failures)} failed")
    return 1 if failures or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
