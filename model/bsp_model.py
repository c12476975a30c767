"""Reference model of Markdalen-BSP, after Markdalen-BSP interface and specification."""

import math
import re
from collections import defaultdict, deque
from typing import NamedTuple, Optional

import numpy as np

CHANNELS = 32
BEAMS = 16
PARTITIONS = 4
FIFO_WORDS = 16
REBUILD_EDGES = 131
REGION_RESET_EDGES = 16

PEAK, STATUS, READ = "peak", "status", "read"
IDLE, SCAN, TRACK = 0, 1, 2

ADDR_SPACING_AZ = 0x20
ADDR_SPACING_EL = 0x21
ADDR_CTRL = 0x40
ADDR_SCAN_STEPS = 0x41
ADDR_DWELL = 0x42
ADDR_PWR_SHIFT = 0x43
ADDR_THRESH_LO = 0x44
ADDR_THRESH_HI = 0x45
ADDR_KP = 0x46
ADDR_KI = 0x47
ADDR_SCAN_AZ = 0x48
ADDR_SCAN_EL = 0x49
ADDR_SCAN_DAZ = 0x4A
ADDR_SCAN_DEL = 0x4B
ADDR_TRACK_AZ = 0x4C
ADDR_TRACK_EL = 0x4D
ADDR_ORIGIN = 0x4E
ADDR_STATUS_REQ = 0x4F
ADDR_STATE = 0x60
ADDR_STEER_AZ = 0x61
ADDR_STEER_EL = 0x62
ADDR_ERR_AZ = 0x63
ADDR_ERR_EL = 0x64
ADDR_RX_ERRORS = 0x65
ADDR_RPT_DROPS = 0x66
ADDR_ACQ_STATUS = 0x67

# writable registers: address -> (mask, reset value)
REGISTERS = {address: (0xFF, 255) for address in range(32)}
REGISTERS.update({
    ADDR_SPACING_AZ: (0xFFFF, 0x2000),
    ADDR_SPACING_EL: (0xFFFF, 0x4000),
    ADDR_CTRL: (0x3, 0),
    ADDR_SCAN_STEPS: (0x7, 0),
    ADDR_DWELL: (0xFF, 2),
    ADDR_PWR_SHIFT: (0x1F, 0),
    ADDR_THRESH_LO: (0xFFFF, 0),
    ADDR_THRESH_HI: (0xFFFF, 0xFFFF),
    ADDR_KP: (0xFFFF, 0),
    ADDR_KI: (0xFFFF, 0),
    ADDR_SCAN_AZ: (0xFFFF, 0),
    ADDR_SCAN_EL: (0xFFFF, 0),
    ADDR_SCAN_DAZ: (0xFFFF, 0x0800),
    ADDR_SCAN_DEL: (0xFFFF, 0x2000),
    ADDR_TRACK_AZ: (0xFFFF, 0),
    ADDR_TRACK_EL: (0xFFFF, 0),
    ADDR_ORIGIN: (0x77, 0x33),
})
PARTITION_REGISTERS = range(0x00, 0x22)


def package_mac_units(path="rtl/bsp_pkg.sv"):
    with open(path) as handle:
        match = re.search(r"MAC_UNITS\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError(f"MAC_UNITS not found in {path}")
    return int(match.group(1))


def count_up(count):
    """One more event on an error or drop counter, which holds at 255."""
    return min(count + 1, 255)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


COS = tuple(round_half_away(127 * math.cos(2 * math.pi * i / 256)) for i in range(256))
SIN = tuple(round_half_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256))


# geometry

def beam_position(part_id, beam):
    return 4 * (part_id % 2) + beam % 4, 4 * (part_id // 2) + beam // 4


def beam_owner(gx, gy):
    return 2 * (gy // 4) + gx // 4, 4 * (gy % 4) + gx % 4


def channel_position(channel):
    return 2 * (channel % 8) - 7, 2 * (channel // 8) - 3


# weights

def weight(az, el, spacing_az, spacing_el, taper, part_id, beam, channel):
    """Weight (w_i, w_q) of one beam and channel.

    Slopes and spacings are signed 16-bit values. Read as unsigned, a slope
    of 0x8000 or more would differ by half a turn on every channel.
    """
    gx, gy = beam_position(part_id, beam)
    dx, dy = channel_position(channel)
    sx = 2 * signed(az, 16) + (2 * gx - 7) * signed(spacing_az, 16)
    sy = 2 * signed(el, 16) + (2 * gy - 7) * signed(spacing_el, 16)
    phase = (sx * dx + sy * dy) % 2**18
    index = ((2**18 - phase + 512) % 2**18) >> 10
    return (taper * COS[index] + 128) >> 8, (taper * SIN[index] + 128) >> 8


def weight_word(w):
    return ((w[0] & 0xFF) << 8) | (w[1] & 0xFF)


def page_weights(az, el, spacing_az, spacing_el, tapers):
    """Weights of all four partitions as arrays [part, beam, channel]."""
    w_i = np.zeros((PARTITIONS, BEAMS, CHANNELS), dtype=np.int64)
    w_q = np.zeros((PARTITIONS, BEAMS, CHANNELS), dtype=np.int64)
    for part in range(PARTITIONS):
        for beam in range(BEAMS):
            for channel in range(CHANNELS):
                w = weight(az, el, spacing_az, spacing_el, tapers[channel], part, beam, channel)
                w_i[part, beam, channel], w_q[part, beam, channel] = w
    return w_i, w_q


def page_image(az, el, spacing_az, spacing_el, tapers, part_id, mac_units=4):
    """Words of one page in memories 0 and 1 of a partition.

    Returns two lists of 128 words. Entry i of a list is the word at memory
    address page * 128 + i, for either page.
    """
    slots = 16 // mac_units
    memories = ([0] * 128, [0] * 128)
    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            unit, slot = divmod(beam, slots)
            w = weight_word(weight(az, el, spacing_az, spacing_el, tapers[channel],
                                   part_id, beam, channel))
            if mac_units == 4:
                memory, half, row = unit // 2, unit % 2, slot
            else:
                memory, half, row = unit, slot % 2, slot // 2
            address = (channel << 2) | row
            memories[memory][address] |= w << (16 * half)
    return memories


# beams and powers

def mac_product(w, x):
    return w[0] * x[0] - w[1] * x[1], w[0] * x[1] + w[1] * x[0]


def beam_round(acc):
    return signed((signed(acc, 22) + 16) >> 5, 16)


def form_beam(weights, samples):
    """One beam from 32 weights (w_i, w_q) and 32 samples (x_i, x_q)."""
    acc_i = acc_q = 0
    for w, x in zip(weights, samples):
        p_i, p_q = mac_product(w, x)
        acc_i = signed(acc_i + p_i, 22)
        acc_q = signed(acc_q + p_q, 22)
    return beam_round(acc_i), beam_round(acc_q)


def form_beams(w_i, w_q, samples):
    """All beams [part][beam] = (I, Q) of one vector, from page_weights arrays."""
    x = np.array(samples, dtype=np.int64)
    acc_i = w_i @ x[:, 0] - w_q @ x[:, 1]
    acc_q = w_i @ x[:, 1] + w_q @ x[:, 0]
    return [[(beam_round(int(acc_i[p, k])), beam_round(int(acc_q[p, k])))
             for k in range(BEAMS)] for p in range(PARTITIONS)]


def beam_power(beam):
    return (beam[0] ** 2 + beam[1] ** 2) & 0xFFFFFFFF


# tracked sample and loop filter

def tracked_sample(b00, b01, b10, b11):
    """(sum_i, sum_q, daz_i, daz_q, del_i, del_q) from the four cluster beams."""
    fields = []
    for part in (0, 1):
        total = (b00[part] + b01[part] + b10[part] + b11[part] + 2) >> 2
        fields.append(total)
    for part in (0, 1):
        fields.append(((b00[part] + b10[part]) - (b01[part] + b11[part]) + 2) >> 2)
    for part in (0, 1):
        fields.append(((b00[part] + b01[part]) - (b10[part] + b11[part]) + 2) >> 2)
    return tuple(signed(value, 16) for value in fields)


def cluster_sample(beams, cx, cy):
    def at(gx, gy):
        part, beam = beam_owner(gx, gy)
        return beams[part][beam]
    return tracked_sample(at(cx, cy), at(cx + 1, cy), at(cx, cy + 1), at(cx + 1, cy + 1))


def pack_tracked(fields):
    data = 0
    for value in fields:
        data = (data << 16) | (value & 0xFFFF)
    return data


def unpack_tracked(data):
    return tuple(signed(data >> (80 - 16 * i), 16) for i in range(6))


def discriminator(diff, total):
    num = diff[0] * total[0] + diff[1] * total[1]
    den = total[0] ** 2 + total[1] ** 2
    if den == 0:
        return 0
    magnitude = min((abs(num) << 15) // den, 32767)
    return magnitude if num >= 0 else -magnitude


def errors(fields):
    total, daz, delev = fields[0:2], fields[2:4], fields[4:6]
    return discriminator(daz, total), discriminator(delev, total)


def loop_filter_step(error, integ, steer, kp, ki):
    """One axis of the loop filter; returns (integ, delta, steer)."""
    integ = max(-2**31, min(2**31 - 1, integ + ki * error))
    delta = (kp * error + integ) >> 15
    return integ, delta, (steer - delta) % 2**16


# scan, integration and search

def scan_step_steering(step, scan_az, scan_el, scan_daz, scan_del):
    return (scan_az + (step % 4) * scan_daz) % 2**16, (scan_el + (step // 4) * scan_del) % 2**16


def integrate(bin_value, power, shift, first):
    if first:
        return power >> shift
    return min(bin_value + (power >> shift), 2**32 - 1)


def bank_address(step, part, beam):
    return (step << 5) | ((part // 2) << 4) | beam


def peak_search(bins, steps):
    """Four strongest (power, step, global beam) of a frame.

    bins maps (step, part, beam) to the integrated power. Powers are taken in
    bank address order with bits 31:0 of a word before bits 63:32.
    """
    peaks = [(0, 0, 0)] * 4
    for step in range(steps):
        for pair in range(2):
            for beam in range(BEAMS):
                for part in (2 * pair, 2 * pair + 1):
                    power = bins[(step, part, beam)]
                    if power <= peaks[3][0]:
                        continue
                    gx, gy = beam_position(part, beam)
                    position = next(i for i in range(4) if peaks[i][0] < power)
                    peaks.insert(position, (power, step, 8 * gy + gx))
                    peaks.pop()
    return peaks


def handover_origin(gbeam):
    gx, gy = gbeam % 8, gbeam // 8
    return min(gx, 6), min(gy, 6)


# report messages

def peak_report_words(steps, frames, peaks):
    words = [(1 << 28) | ((steps - 1) << 16) | (frames & 0xFFFF)]
    for power, step, gbeam in peaks:
        words.append((step << 8) | gbeam)
        words.append(power & 0xFFFFFFFF)
    return words


def status_words(state, region_on, last_step, cx, cy, steer_az, steer_el, err_az, err_el):
    return [
        (2 << 28) | (state << 26) | (int(region_on) << 25) | (last_step << 22) | (cy << 19) | (cx << 16),
        (steer_az << 16) | steer_el,
        ((err_az & 0xFFFF) << 16) | (err_el & 0xFFFF),
    ]


def read_response_words(address, value):
    return [(3 << 28) | (address & 0xFF), value & 0xFFFF]


# stimulus

def plane_wave(az, el, amplitude, noise=0.0, rng=None):
    """32 samples (I, Q) of a target at slopes (az, el), phase from the array centre.

    The phase at a channel is (az * dx + el * dy) / 2**17 turns, with dx, dy
    the doubled positions of the interface manual.
    """
    samples = []
    for channel in range(CHANNELS):
        dx, dy = channel_position(channel)
        angle = 2 * math.pi * (az * dx + el * dy) / 2**17
        value_i = amplitude * math.cos(angle)
        value_q = amplitude * math.sin(angle)
        if noise:
            value_i += rng.normal(0.0, noise)
            value_q += rng.normal(0.0, noise)
        samples.append(tuple(max(-128, min(127, round_half_away(v))) for v in (value_i, value_q)))
    return samples


def sample_data(sample):
    return ((sample[0] & 0xFF) << 8) | (sample[1] & 0xFF)


def port_idle(**values):
    inputs = dict(rst_n=1, smp_valid=0, smp_cfg=0, smp_first=0, smp_last=0, smp_data=0,
                  rpt_ready=1, acq_pwr_on=1)
    inputs.update(values)
    return inputs


# system model

class PageTag(NamedTuple):
    kind: str
    issue: int
    step: Optional[int] = None
    frame: Optional[int] = None
    steps: Optional[int] = None
    dwell: Optional[int] = None


class SteeringUpdate(NamedTuple):
    cycle: int
    az: int
    el: int
    tag: PageTag


class Swap(NamedTuple):
    cycle: int
    vector: int
    tag: PageTag


class TrackedRecord(NamedTuple):
    cycle: int
    vector: int
    data: Optional[int]


class FilterUpdate(NamedTuple):
    cycle: int
    vector: int
    err_az: int
    err_el: int
    issue: int


class Rebuild(NamedTuple):
    start: int
    ready: Optional[int]
    tag: PageTag


class Page(NamedTuple):
    az: int
    el: int
    spacing_az: int
    spacing_el: int
    tapers: tuple
    tag: PageTag


class Vector:
    def __init__(self, number, first_cycle, tag):
        self.number = number
        self.first_cycle = first_cycle
        self.tag = tag
        self.page = None
        self.captured = False
        self.samples = []
        self.t0 = None
        self.index = None
        self.origin = None
        self.beams = None
        self.fields = None
        self.abandoned = False
        self.gains = None


class BspModel:
    """Cycle-level model of bsp_top with its four partitions.

    step() is called once per rising edge of clk with the input ports sampled
    at that edge and returns the outputs after that edge. The cycle number of
    an event is the index of the step() call, counted from 0.

    Choices where the documents leave a cycle open:

    - Edge t0 is the edge at which the input register captures channel 31.
      The receiver judges a word at the edge after its capture, where a
      register write takes effect and a read takes its value. A CTRL command
      is issued one edge later, and a STATUS_REQ write requests one edge
      later too, so that its message can be granted from the second edge.
    - A steering update is issued at the edge at which it is loaded into the
      distribution register. Swaps are recorded at the edge at which wgt_swap
      is loaded into the distribution register with channel 0.
    - A rebuild latches TAPER and the spacings as stored in the partition
      up to its start edge, a write stored at that edge included. A
      configuration word captured by the top at edge E is stored in the
      partition at E + 3.
    - ORIGIN of a vector is the register value after edge t0, and
      PWR_SHIFT of a power the value after the edge at which it enters the
      region. A handover at t0 wins over a write of ORIGIN at t0.
    - At most one steering update is issued per edge. In order of priority:
      CTRL command, handover, scan successor, loop filter update. The others
      at that edge are lost.
    - The scan successor is issued only for the swap of the scan page last
      issued, so a superseded step never advances the sequencer.
    - Only a track page issued at or after the last command or handover
      advances the loop filter, on its first complete vector, and a command
      or a handover up to the update's issue edge cancels the update. The
      update is subtracted from the slopes of that page, which are the
      slopes issued last.
    - KP and KI of a loop filter update are both taken at edge t0 + 51 + SL,
      nine edges before its issue, so a gain written at t0 + 50 + SL or
      earlier is used.
    - The handover steering is computed from the SCAN_* registers at the
      handover edge, and THRESH_* are read at that edge.
    - Powers of beam k enter the region at t0 + 14 + k * 32/U. The frame's
      search starts five edges after its last power, at t0 + 19 + 15 * 32/U,
      or, if the search before it has not yet ended and had its result taken
      by the peak report, at the edge at which that result is taken. It ends
      32 * S + 11 edges after its start (t0 + 30 + 15 * 32/U + 32 * S
      unless it waited), where the frame counts and its report is requested,
      and the handover is issued two edges later. The result is taken at the
      end, or, while the peak report source writes a message, at the edge of
      that message's last word.
    - A frame starts at the first complete vector of a step 0 page whose
      beam 0 power enters while the clamps are released. Scan pages are
      integrated in every steering state, so a frame that completes after a
      handover is still searched and reported.
    - The peak report waits for the FIFO from the edge at which its search
      ends. Its word 0 is written two edges after its grant, and a dropped
      report counts in ACQ_STATUS one edge after the drop, as the region
      takes it.
    - A search that ends while a report waits replaces it, and the replaced
      report counts in ACQ_STATUS at that edge. At the edge of the waiting
      report's grant the grant writes the new report, and at the edge of its
      drop the drop takes the new report too, which counts one edge later.
    - The FIFO grants at most one source per edge and checks room against the
      occupancy before that edge, so a word read out at the grant's edge
      makes no room. The occupancy counts the word offered at the port. A
      word is offered from the edge after its message is committed, or from
      the edge at which the word before it is transferred if that is later. Status and read responses write word 0 at the grant
      edge. A request raised at edge r can be granted from r + 1.
    - CTRL written with 3 is ignored entirely and requests no status.
    - The status request of a CTRL write is raised at the command edge.
    - The clamps are seen engaged by the FIFO one edge after the power
      controller engages them, so a peak word written at that edge stands.
    - scan_en and test_mode are taken as low.
    """

    def __init__(self, mac_units=4):
        if mac_units not in (2, 4):
            raise ValueError("MAC_UNITS must be 2 or 4")
        self.mac_units = mac_units
        self.slots = 16 // mac_units
        self.power_spacing = 32 // mac_units
        self.dwell_min = 2 if mac_units == 4 else 1
        self.cycle = 0
        self.weight_cache = {}

        # records
        self.vectors = []
        self.tracked = []
        self.messages = {PEAK: [], STATUS: [], READ: []}
        self.discarded_peaks = []
        self.lost_peaks = []
        self.steering = []
        self.swaps = []
        self.filter_updates = []
        self.rebuilds = []
        self.commits = []
        self.transfers = []
        self.searches = []

        # reset chain
        self.sync1 = self.sync2 = 0
        self.reset_register = 0
        self.partition_reset_register = 0

        # partition page state, shared by the four partitions
        self.active_page = 0
        self.page_content = [None, None]
        self.active_tag = None
        self.rebuild = None
        self.ready = False
        self.held = None
        self.partition_pending = None
        self.partition_regs = self._register_defaults(PARTITION_REGISTERS)

        # region state survives only while it is live
        self.region_epoch = 0
        self.region_frames = 0
        self.region_peak_drops = 0
        self.frame_open = False
        self.frame_bins = {}

        self._reset_top()
        self.trk_data = None

    # reset

    @staticmethod
    def _register_defaults(addresses):
        return {address: REGISTERS[address][1] for address in addresses}

    def _reset_top(self):
        self.regs = self._register_defaults(REGISTERS)
        self.input_register = None
        self.distribution = {}
        self.events = defaultdict(list)

        # receiver
        self.cfg_address = None
        self.last_sample_cycle = None
        self.rx_vector = None
        self.rx_channel = 0
        self.rx_early = 0
        self.rx_malformed = 0

        # steering control
        self.state = IDLE
        self.page_tag = None
        self.page_count = 0
        self.seen_ready = False
        self.swap_armed = True
        self.last_step = 0
        self.steer_az = self.steer_el = 0
        self.err_az = self.err_el = 0
        self.integ_az = self.integ_el = 0
        self.frame_number = -1
        self.frame_steps = 1
        self.frame_dwell = self.dwell_min
        self.awaited_issue = None
        self.handover_request = None
        self.restart_issue = 0

        # tracking output
        self.trk_valid = 0

        # report FIFO
        self.fifo = deque()
        self.committed = 0
        self.offered = False
        self.writer = None
        self.waiting = {STATUS: False, READ: None, PEAK: None}
        self.peak_drop_cycle = None
        self.drops_read = 0
        self.drops_status = 0

        # power controller
        self.power_state = "off"
        self.power_count = 0
        self.clamp_enable = True
        self.acq_clamp = 1
        self.power_sync1 = self.power_sync2 = 0
        self._clear_region()

    def _reset_partition(self):
        if self.rebuild is not None:
            self.page_content[1 - self.active_page] = None
        self.active_page = 0
        self.active_tag = None
        self.rebuild = None
        self.ready = False
        self.held = None
        self.partition_pending = None
        self.partition_regs = self._register_defaults(PARTITION_REGISTERS)

    def _clear_region(self):
        self.region_epoch += 1
        self.region_frames = 0
        self.region_peak_drops = 0
        self.frame_open = False
        self.frame_bins = {}
        self.frames_completed = []
        self.search_queue = deque()
        self.search_end = None
        self.search_taken = None

    # clock edge

    def step(self, inputs):
        cycle = self.cycle
        values = port_idle(**inputs)

        top_reset = not values["rst_n"] or not self.sync2
        partition_reset = not self.partition_reset_register
        self.partition_reset_register = 0 if top_reset else self.reset_register
        self.reset_register = 0 if top_reset else 1
        if values["rst_n"]:
            self.sync2, self.sync1 = self.sync1, 1
        else:
            self.sync2 = self.sync1 = 0

        ready_before = self.ready
        clamp_before = self.clamp_enable
        self.regs_before = dict(self.regs)

        if top_reset:
            self._reset_top()
            self.trk_data = None
        else:
            # the FIFO steps before the receiver, so reads of RPT_DROPS take the counts saved here
            self.rpt_drops_before = self.register_value(ADDR_RPT_DROPS)
            self._fifo_edge(cycle, values["rpt_ready"], clamp_before)

        if partition_reset:
            self._reset_partition()
        else:
            self._partition_edge(cycle, ready_before)

        if not top_reset:
            swapped = self._receive(cycle)
            self._region_edge(cycle, clamp_before)
            self._steering_edge(cycle)
            self._tracking_edge(cycle)
            self._power_edge(values["acq_pwr_on"])
            if swapped:
                self.swap_armed = False
            if not self.seen_ready:
                self.swap_armed = True
            self.seen_ready = ready_before
            self._capture(cycle, values)

        self.cycle += 1
        return self.outputs()

    def outputs(self):
        head = self.fifo[0] if self.offered else (0, 0)
        return dict(trk_valid=self.trk_valid, trk_data=self.trk_data, acq_clamp=self.acq_clamp,
                    rpt_valid=int(self.offered), rpt_data=head[0], rpt_last=head[1])

    def run(self, sequence):
        return [self.step(inputs) for inputs in sequence]

    # input register

    def _capture(self, cycle, values):
        self.input_register = None
        if values["smp_valid"]:
            self.input_register = dict(
                cycle=cycle, cfg=values["smp_cfg"], first=values["smp_first"],
                last=values["smp_last"], data=values["smp_data"] & 0xFFFF,
                origin=self.regs[ADDR_ORIGIN])

    # receiver and register file

    def _receive(self, cycle):
        self.distribution = {}
        word = self.input_register
        if word is None:
            return False
        if word["cfg"]:
            self._config_word(cycle, word["data"])
            return False
        return self._sample_word(cycle, word)

    def _count_early(self):
        self.rx_early = count_up(self.rx_early)

    def _count_malformed(self):
        self.rx_malformed = count_up(self.rx_malformed)

    def _abandon(self):
        if self.rx_vector is not None:
            self.rx_vector.abandoned = True
        self.rx_vector = None

    def _sample_word(self, cycle, word):
        captured = word["cycle"]
        first, last = word["first"], word["last"]
        if self.last_sample_cycle is not None and captured - self.last_sample_cycle < self.slots:
            self._count_early()
            self._abandon()
            return False
        if first and last:
            self._count_malformed()
            self._abandon()
            return False
        swapped = False
        if first:
            if self.rx_vector is not None:
                self._count_malformed()
                self._abandon()
            swapped = self._swap_decision()
            if swapped:
                self.page_tag = self._shadow_tag()
                self.page_count = 0
            vector = Vector(len(self.vectors), captured, self.page_tag)
            self.vectors.append(vector)
            if swapped:
                self.swaps.append(Swap(cycle, vector.number, self.page_tag))
                if self.page_tag.kind == "scan":
                    self.events[cycle + 1].append(("successor", self.page_tag))
            self.rx_vector = vector
            self.rx_channel = 0
        elif self.rx_vector is None:
            self._count_malformed()
            return False
        elif bool(last) != (self.rx_channel == 30):
            self._count_malformed()
            self._abandon()
            return False
        else:
            self.rx_channel += 1

        vector = self.rx_vector
        self.last_sample_cycle = captured
        data = word["data"]
        vector.samples.append((signed(data >> 8, 8), signed(data, 8)))
        self.distribution["sample"] = dict(first=first, last=last, swap=swapped, vector=vector)
        if self.rx_channel == 31:
            self.rx_vector = None
            vector.t0 = captured
            vector.origin = word["origin"]
            self.page_count += 1
            vector.index = self.page_count
            self._complete(vector)
        return swapped

    def _shadow_tag(self):
        page = self.page_content[1 - self.active_page]
        return page.tag if page is not None else None

    def _swap_decision(self):
        if not (self.seen_ready and self.swap_armed):
            return False
        tag = self.page_tag
        if self.state == SCAN and tag is not None and tag.kind == "scan":
            return self.page_count >= tag.dwell
        return True

    def _config_word(self, cycle, data):
        if self.cfg_address is not None:
            address, self.cfg_address = self.cfg_address, None
            self._write_register(cycle, address, data)
        elif data & 0x8000:
            self._read_register(data & 0xFF)
        else:
            self.cfg_address = data & 0xFF

    def _write_register(self, cycle, address, data):
        if address == ADDR_STATUS_REQ:
            self.events[cycle + 1].append(("status", None))
            return
        if address not in REGISTERS:
            return
        mask = REGISTERS[address][0]
        value = data & mask
        if address == ADDR_CTRL:
            if value == 3:
                return
            self.events[cycle + 1].append(("ctrl", value))
        if address == ADDR_ORIGIN:
            value = (min(value >> 4, 6) << 4) | min(value & 7, 6)
        self.regs[address] = value
        if address in PARTITION_REGISTERS:
            self.distribution["cfg"] = (address, value)

    def region_on(self):
        return not self.clamp_enable

    def register_value(self, address):
        if address in REGISTERS:
            return self.regs[address]
        if address == ADDR_STATE:
            return self.state | (int(self.region_on()) << 2) | (self.last_step << 4)
        if address == ADDR_STEER_AZ:
            return self.steer_az
        if address == ADDR_STEER_EL:
            return self.steer_el
        if address == ADDR_ERR_AZ:
            return self.err_az & 0xFFFF
        if address == ADDR_ERR_EL:
            return self.err_el & 0xFFFF
        if address == ADDR_RX_ERRORS:
            return (self.rx_early << 8) | self.rx_malformed
        if address == ADDR_RPT_DROPS:
            return (self.drops_read << 8) | self.drops_status
        if address == ADDR_ACQ_STATUS:
            if self.clamp_enable:
                return 0
            return (self.region_peak_drops << 8) | (self.region_frames % 256)
        return 0

    def _read_register(self, address):
        if self.waiting[READ] is not None:
            self.drops_read = count_up(self.drops_read)
            return
        value = self.rpt_drops_before if address == ADDR_RPT_DROPS else self.register_value(address)
        self.waiting[READ] = read_response_words(address, value)

    # vector completion

    def _weights(self, page):
        key = page[:5]
        if key not in self.weight_cache:
            if len(self.weight_cache) >= 8:
                del self.weight_cache[next(iter(self.weight_cache))]
            self.weight_cache[key] = page_weights(*key)
        return self.weight_cache[key]

    def _complete(self, vector):
        t0 = vector.t0
        if vector.page is not None:
            vector.beams = form_beams(*self._weights(vector.page), vector.samples)
            cx, cy = vector.origin & 7, vector.origin >> 4
            vector.fields = cluster_sample(vector.beams, cx, cy)
        data = pack_tracked(vector.fields) if vector.fields is not None else None
        self.events[t0 + 9 + self.slots].append(("tracked", (vector, data)))
        tag = vector.tag
        if tag is None:
            return
        if tag.kind == "scan":
            for beam in range(BEAMS):
                self.events[t0 + 14 + self.power_spacing * beam].append(("power", (vector, beam)))
        if tag.kind == "track" and vector.index == 1:
            self.events[t0 + 51 + self.slots].append(("gains", vector))
            self.events[t0 + 60 + self.slots].append(("filter", vector))

    # partition page logic

    def _partition_edge(self, cycle, ready_before):
        if self.rebuild is not None and cycle == self.rebuild[0] + REBUILD_EDGES:
            self.page_content[1 - self.active_page] = self.rebuild[1]
            self.rebuilds[-1] = self.rebuilds[-1]._replace(ready=cycle)
            self.rebuild = None
            self.ready = True

        pending = self.partition_pending
        self.partition_pending = None
        if pending is not None:
            start = None
            if pending["swapped"]:
                self.ready = False
                start = pending["steer"] or self.held
                self.held = None
            elif pending["steer"] is not None:
                if self.rebuild is not None or self.ready:
                    self.held = pending["steer"]
                else:
                    start = pending["steer"]
            if pending["cfg"] is not None:
                address, value = pending["cfg"]
                self.partition_regs[address] = value
            if start is not None:
                az, el, tag = start
                regs = self.partition_regs
                tapers = tuple(regs[c] for c in range(CHANNELS))
                page = Page(az, el, regs[ADDR_SPACING_AZ], regs[ADDR_SPACING_EL], tapers, tag)
                self.rebuild = (cycle, page)
                self.rebuilds.append(Rebuild(cycle, None, tag))

        word = self.distribution
        if not word:
            return
        swapped = False
        sample = word.get("sample")
        if sample is not None and sample["first"]:
            if sample["swap"] and ready_before:
                self.active_page = 1 - self.active_page
                self.active_tag = self.page_content[self.active_page].tag
                swapped = True
            vector = sample["vector"]
            vector.page = self.page_content[self.active_page]
            vector.captured = True
            if vector.tag != self.active_tag:
                raise AssertionError(f"page tag of vector {vector.number} differs between top and partition")
        self.partition_pending = dict(swapped=swapped, steer=word.get("steer"), cfg=word.get("cfg"))

    # acquisition region

    def _region_edge(self, cycle, clamp_before):
        events = self.events.get(cycle, [])
        if clamp_before:
            self._clear_region()
            return
        for kind, payload in events:
            if kind == "power":
                self._integrate(cycle, *payload)
        for kind, payload in events:
            if kind == "search" and payload[0] == self.region_epoch:
                self._search_done(cycle, payload[1], payload[2])
        self._search_start(cycle)
        for kind, payload in events:
            if kind == "handover" and payload[0] == self.region_epoch:
                self._handover_decision(payload[1])
            elif kind == "peak_drop" and payload == self.region_epoch:
                self.region_peak_drops = count_up(self.region_peak_drops)

    def _integrate(self, cycle, vector, beam):
        tag = vector.tag
        if tag.step == 0 and vector.index == 1 and beam == 0:
            self.frame_open = True
            self.frame_bins = {}
        if not self.frame_open or vector.index > tag.dwell:
            return
        shift = self.regs[ADDR_PWR_SHIFT]
        first = vector.index == 1
        for part in range(PARTITIONS):
            key = (tag.step, part, beam)
            power = beam_power(vector.beams[part][beam])
            self.frame_bins[key] = integrate(self.frame_bins.get(key, 0), power, shift, first)
        if beam == BEAMS - 1 and tag.step == tag.steps - 1 and vector.index == tag.dwell:
            self.frame_open = False
            self.frames_completed.append((cycle, tag.steps))
            self.search_queue.append((cycle + 5, dict(self.frame_bins), tag.steps))

    def _search_start(self, cycle):
        if not self.search_queue or self.search_queue[0][0] > cycle:
            return
        if self.search_end is not None and (self.search_taken is None or self.search_taken > cycle):
            return
        _, bins, steps = self.search_queue.popleft()
        self.search_end = cycle + 32 * steps + 11
        self.search_taken = None
        self.events[self.search_end].append(("search", (self.region_epoch, bins, steps)))

    def _search_done(self, cycle, bins, steps):
        self.searches.append(cycle)
        # the result is taken at once unless the peak report source is writing a message, and then after
        # its last word
        writer = self.writer
        if writer is not None and writer[0] == PEAK and writer[2] >= 0:
            self.search_taken = cycle + 9 - writer[2]
        else:
            self.search_taken = cycle
        self.region_frames = (self.region_frames + 1) % 65536
        missing = [(s, p, k) for s in range(steps) for p in range(PARTITIONS) for k in range(BEAMS)
                   if (s, p, k) not in bins]
        if missing:
            # a frame whose steps were not all formed has no defined result
            return
        peaks = peak_search(bins, steps)
        words = peak_report_words(steps, self.region_frames, peaks)
        writer = self.writer
        if self.waiting[PEAK] is not None:
            self._lose_peak(self.waiting[PEAK])
            self.waiting[PEAK] = words
        elif writer is not None and writer[0] == PEAK and writer[2] < 0:
            # granted at this edge, so the grant writes the new report
            self._lose_peak(writer[1])
            self.writer = (PEAK, words, -1)
        elif self.peak_drop_cycle == cycle:
            # dropped at this edge: the region loses the old report now and the new one at the next edge
            self._lose_peak(None)
            self.lost_peaks.append((cycle + 1, words))
        else:
            self.waiting[PEAK] = words
        self.events[cycle + 2].append(("handover", (self.region_epoch, peaks[0])))

    def _lose_peak(self, words):
        self.region_peak_drops = count_up(self.region_peak_drops)
        if words is not None:
            self.lost_peaks.append((self.cycle, words))

    def _handover_decision(self, peak):
        threshold = (self.regs_before[ADDR_THRESH_HI] << 16) | self.regs_before[ADDR_THRESH_LO]
        if peak[0] > threshold:
            self.handover_request = (peak[1], peak[2])

    # steering control

    def _issue(self, cycle, az, el, tag):
        self.distribution["steer"] = (az, el, tag)
        self.steering.append(SteeringUpdate(cycle, az, el, tag))
        self.steer_az, self.steer_el = az, el
        if tag.kind == "scan":
            self.last_step = tag.step
            self.awaited_issue = tag.issue

    def _issue_scan_step(self, cycle, step):
        regs = self.regs_before
        if step == 0:
            self.frame_number += 1
            self.frame_steps = regs[ADDR_SCAN_STEPS] + 1
            self.frame_dwell = max(regs[ADDR_DWELL], self.dwell_min)
        az, el = scan_step_steering(step, regs[ADDR_SCAN_AZ], regs[ADDR_SCAN_EL],
                                    regs[ADDR_SCAN_DAZ], regs[ADDR_SCAN_DEL])
        tag = PageTag("scan", len(self.steering), step, self.frame_number,
                      self.frame_steps, self.frame_dwell)
        self._issue(cycle, az, el, tag)

    def _issue_track(self, cycle, az, el):
        self._issue(cycle, az, el, PageTag("track", len(self.steering)))

    def _set_state(self, state):
        if state != self.state:
            self.waiting[STATUS] = True
        self.state = state

    def _steering_edge(self, cycle):
        events = self.events.get(cycle, [])
        regs = self.regs_before
        command = next((value for kind, value in events if kind == "ctrl"), None)
        handover, self.handover_request = self.handover_request, None
        successor = next((tag for kind, tag in events if kind == "successor"), None)
        update = next((vector for kind, vector in events if kind == "filter"), None)

        if any(kind == "status" for kind, _ in events):
            self.waiting[STATUS] = True

        for kind, vector in events:
            if kind == "gains":
                vector.gains = regs[ADDR_KP], regs[ADDR_KI]

        if command is not None:
            self.restart_issue = len(self.steering)
            self.waiting[STATUS] = True
            self._set_state(command)
            if command == SCAN:
                self._issue_scan_step(cycle, 0)
            elif command == TRACK:
                self.integ_az = self.integ_el = 0
                self._issue_track(cycle, regs[ADDR_TRACK_AZ], regs[ADDR_TRACK_EL])
        elif handover is not None and self.state == SCAN:
            self.restart_issue = len(self.steering)
            step, gbeam = handover
            cx, cy = handover_origin(gbeam)
            self.regs[ADDR_ORIGIN] = (cy << 4) | cx
            self.integ_az = self.integ_el = 0
            self._set_state(TRACK)
            az, el = scan_step_steering(step, regs[ADDR_SCAN_AZ], regs[ADDR_SCAN_EL],
                                        regs[ADDR_SCAN_DAZ], regs[ADDR_SCAN_DEL])
            self._issue_track(cycle, az, el)
        elif successor is not None and self.state == SCAN and successor.issue == self.awaited_issue:
            if successor.step + 1 < successor.steps:
                self._issue_scan_step(cycle, successor.step + 1)
            else:
                self._issue_scan_step(cycle, 0)
        elif update is not None and self.state == TRACK and update.tag.issue >= self.restart_issue:
            if (self.steer_az, self.steer_el) != (update.page.az, update.page.el):
                raise AssertionError(f"loop update of vector {update.number} not from the slope of its page")
            self.err_az, self.err_el = errors(update.fields)
            kp, ki = update.gains
            self.integ_az, _, az = loop_filter_step(self.err_az, self.integ_az, self.steer_az, kp, ki)
            self.integ_el, _, el = loop_filter_step(self.err_el, self.integ_el, self.steer_el, kp, ki)
            self.filter_updates.append(FilterUpdate(cycle, update.number, self.err_az, self.err_el,
                                                    len(self.steering)))
            self._issue_track(cycle, az, el)

    # tracked stream

    def _tracking_edge(self, cycle):
        self.trk_valid = 0
        for kind, payload in self.events.get(cycle, []):
            if kind == "tracked":
                vector, data = payload
                self.trk_valid = 1
                self.trk_data = data
                self.tracked.append(TrackedRecord(cycle, vector.number, data))
        self.events.pop(cycle, None)

    # power controller

    def _power_edge(self, acq_pwr_on):
        self.acq_clamp = int(self.clamp_enable)
        request = self.power_sync2
        if self.power_state == "off":
            if request:
                self.power_state = "reset"
                self.power_count = 0
                self._clear_region()
        elif self.power_state == "reset":
            self.power_count += 1
            if self.power_count == REGION_RESET_EDGES:
                self.power_state = "release"
        elif self.power_state == "release":
            self.clamp_enable = False
            self.power_state = "on"
        elif not request:
            self.clamp_enable = True
            self.power_state = "off"
        self.power_sync2, self.power_sync1 = self.power_sync1, int(bool(acq_pwr_on))

    # report FIFO

    def status_message(self):
        origin = self.regs[ADDR_ORIGIN]
        return status_words(self.state, self.region_on(), self.last_step, origin & 7, origin >> 4,
                            self.steer_az, self.steer_el, self.err_az, self.err_el)

    def _fifo_edge(self, cycle, rpt_ready, clamp_before):
        leaving = int(bool(self.offered and rpt_ready))
        if leaving:
            word, last = self.fifo.popleft()
            self.committed -= 1
            self.transfers.append((cycle, word, last))

        # the output register takes the head from the edge after its commit
        self.offered = self.committed > 0

        released = False
        if clamp_before:
            if self.writer is not None and self.writer[0] == PEAK:
                source, words, written = self.writer
                for _ in range(max(written, 0)):
                    self.fifo.pop()
                self.discarded_peaks.append(words)
                self.writer = None
                released = True
            if self.waiting[PEAK] is not None:
                self.discarded_peaks.append(self.waiting[PEAK])
                self.waiting[PEAK] = None

        if self.writer is not None:
            source, words, written = self.writer
            self._fifo_write(source, words, written)
        elif not released:
            self._grant(leaving)

    def _fifo_write(self, source, words, index):
        if index < 0:
            self.writer = (source, words, index + 1)
            return
        last = index == len(words) - 1
        self.fifo.append((words[index], int(last)))
        if last:
            self.committed += len(words)
            self.messages[source].append(words)
            self.commits.append((self.cycle, source, words))
            self.writer = None
        else:
            self.writer = (source, words, index + 1)

    def _grant(self, leaving):
        if self.waiting[STATUS]:
            source, words = STATUS, self.status_message()
            self.waiting[STATUS] = False
        elif self.waiting[READ] is not None:
            source, words = READ, self.waiting[READ]
            self.waiting[READ] = None
        elif self.waiting[PEAK] is not None:
            source, words = PEAK, self.waiting[PEAK]
            self.waiting[PEAK] = None
        else:
            return
        if FIFO_WORDS - len(self.fifo) - leaving < len(words):
            if source == STATUS:
                self.drops_status = count_up(self.drops_status)
            elif source == READ:
                self.drops_read = count_up(self.drops_read)
            else:
                self.events[self.cycle + 1].append(("peak_drop", self.region_epoch))
                self.lost_peaks.append((self.cycle + 1, words))
                self.peak_drop_cycle = self.cycle
            return
        if source == PEAK:
            self.writer = (PEAK, words, -1)
        else:
            self._fifo_write(source, words, 0)


# figures

def figures(model):
    """Bench figures of a finished run; a figure that the run cannot give is None."""
    complete = {v.number: v.t0 for v in model.vectors if v.t0 is not None and not v.abandoned}
    spacings = [complete[n + 1] - complete[n] for n in complete if n + 1 in complete]
    vectors = {v.number: v for v in model.vectors}
    latencies = [record.cycle - vectors[record.vector].t0 for record in model.tracked]
    first_use = {}
    for swap in model.swaps:
        first_use.setdefault(swap.tag.issue, swap.vector)
    updates = [first_use[u.issue] - u.vector for u in model.filter_updates if u.issue in first_use]
    return dict(
        vector_cycles=min(spacings) if spacings else None,
        mac_units=model.mac_units,
        track_latency_cycles=max(latencies) if latencies else None,
        weight_update_vectors=max(updates) if updates else None,
    )


# loop gains

def discriminator_slope(axis="az", offset=256, amplitude=100, spacing_az=0x2000, spacing_el=0x4000):
    """Slope g of the discriminator near lock, in Q15 error per slope unit.

    The slope is positive for a target west (north) of the cluster centre,
    which is the sign of x in the loop equations. Steering is (0, 0), the
    taper uniform and ORIGIN (3, 3).
    """
    w_i, w_q = page_weights(0, 0, spacing_az, spacing_el, (255,) * CHANNELS)
    axis_index = 0 if axis == "az" else 1
    result = []
    for x in (offset, -offset):
        target = [0.0, 0.0]
        target[axis_index] = -x
        beams = form_beams(w_i, w_q, plane_wave(target[0], target[1], amplitude))
        result.append(errors(cluster_sample(beams, 3, 3))[axis_index])
    return (result[0] - result[1]) / (2 * offset)


def loop_stable(kp, ki, slope):
    a, b = kp * slope / 2**15, ki * slope / 2**15
    return 0 < b and 0 < a < 2 and 2 * a + b < 4


def gain_limits(slope):
    """Open upper bounds of KP and KI; KI must also stay below (4 - 2a) * 2**15 / g."""
    scale = 2**15 / slope
    return dict(kp_max=2 * scale, ki_max=4 * scale)


def loop_roots(kp, ki, slope):
    a, b = kp * slope / 2**15, ki * slope / 2**15
    return np.roots([1.0, -(2 - a - b), 1 - a])
