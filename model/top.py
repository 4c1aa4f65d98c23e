"""Top-level transaction model"""

from dataclasses import dataclass, field

import numpy as np

from . import lane

IDENTIFICATION = 0x4D554401
IDENTIFICATION_REVISION_2 = 0x4D554402
BINS_PER_CYCLE = 2
LANES = 4
USERS = 64
CHANNELS = 8
ALL_LANES = (1 << LANES) - 1

THRESHOLD_ADDR = 0x0008
USERS_ADDR = 0x000C
TOLERANCE_ADDR = 0x0010
LOOP_ADDR = 0x0014
LANE_ENABLE_ADDR = 0x0018
CHAN_FREQ_ADDR = 0x0100
USER_CONFIG_ADDR = 0x1000
USER_TAU_ADDR = 0x1100
USER_NU_ADDR = 0x1200
USER_COUNT_ADDR = 0x1300


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


# Window framing

@dataclass(frozen=True)
class Descriptor:
    sequence: int
    sf_code: int
    channel: int
    half: int

    @property
    def sf(self):
        return 7 + self.sf_code

    @property
    def length(self):
        return 1 << self.sf

    @property
    def bits(self):
        return (self.sequence | (self.sf_code << 16) | (self.channel << 18)
                | (self.half << 21))

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 3, (word >> 18) & 7, (word >> 21) & 1)


@dataclass
class Window:
    descriptor: Descriptor
    i_samples: np.ndarray
    q_samples: np.ndarray


@dataclass(frozen=True)
class Beat:
    first: int
    last: int
    data: int

    @property
    def word(self):
        return (self.first << 65) | (self.last << 64) | self.data


def sample_word(i0, q0, i1, q1):
    return ((i0 & 0xFFFF) | ((q0 & 0xFFFF) << 16) | ((i1 & 0xFFFF) << 32)
            | ((q1 & 0xFFFF) << 48))


def to_signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


@dataclass
class Framing:
    """Counts of what framing did with a stream."""
    windows: list = field(default_factory=list)
    discarded_windows: int = 0
    discarded_beats: int = 0


def frame(beats):
    """Windows of a beat stream as seen after rst_n is released."""
    result = Framing()
    current = None
    samples = []
    for beat in beats:
        if beat.first:
            if current is not None and len(samples) < current.length // 2:
                result.discarded_windows += 1
            current = Descriptor.from_word(beat.data)
            samples = []
            continue
        if current is None or len(samples) == current.length // 2:
            result.discarded_beats += 1
            continue
        samples.append(beat.data)
        if len(samples) == current.length // 2:
            i_samples = []
            q_samples = []
            for word in samples:
                i_samples += [to_signed16(word), to_signed16(word >> 32)]
                q_samples += [to_signed16(word >> 16), to_signed16(word >> 48)]
            result.windows.append(Window(current, np.array(i_samples, dtype=np.int64),
                                         np.array(q_samples, dtype=np.int64)))
    if current is not None and len(samples) < current.length // 2:
        result.discarded_windows += 1
    return result


def window_beats(descriptor, i_samples, q_samples, reserved=0):
    """Descriptor beat and N/2 sample beats of one window."""
    beats = [Beat(1, 0, descriptor.bits | (reserved << 22))]
    half = descriptor.length // 2
    for k in range(half):
        data = sample_word(int(i_samples[2 * k]), int(q_samples[2 * k]),
                           int(i_samples[2 * k + 1]), int(q_samples[2 * k + 1]))
        beats.append(Beat(0, int(k == half - 1), data))
    return beats


# Registers and user state

@dataclass
class User:
    active: int = 0
    channel: int = 0
    tau: int = 0
    nu: int = 0
    matches: int = 0
    measurements: int = 0

    @property
    def predicted(self):
        return ((self.tau + self.nu) % 4096) >> 4


class Registers:
    """Register file; revision 2 of the wide grade adds LANE_ENABLE."""

    def __init__(self, revision=1):
        self.revision = revision
        self.reset()
        self.users = [User() for _ in range(USERS)]

    def reset(self):
        """Clear the clk domain; tau, nu and counters are kept."""
        self.threshold = 0x400
        self.users_limit = 4
        self.tolerance = 0x18
        self.loop = 0x31
        self.lane_enable = ALL_LANES
        self.chan_freq = [0] * CHANNELS
        for user in getattr(self, "users", []):
            user.active = 0
            user.channel = 0

    @property
    def peaks_per_window(self):
        return min(4, max(1, self.users_limit))

    @property
    def gain_timing(self):
        return self.loop & 0xF

    @property
    def gain_freq(self):
        return (self.loop >> 4) & 0xF

    def write(self, addr, data):
        """Apply a write; returns the user whose tau or nu changed, if any."""
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if addr == THRESHOLD_ADDR:
            self.threshold = data & 0x1FFFF
        elif addr == USERS_ADDR:
            self.users_limit = data & 7
        elif addr == TOLERANCE_ADDR:
            self.tolerance = data & 0xFF
        elif addr == LOOP_ADDR:
            self.loop = data & 0xFF
        elif addr == LANE_ENABLE_ADDR and self.revision >= 2:
            self.lane_enable = data & ALL_LANES
        elif CHAN_FREQ_ADDR <= addr < CHAN_FREQ_ADDR + 4 * CHANNELS:
            self.chan_freq[(addr - CHAN_FREQ_ADDR) // 4] = data & 0xFFFFF
        elif USER_CONFIG_ADDR <= addr < USER_CONFIG_ADDR + 4 * USERS:
            user = self.users[(addr - USER_CONFIG_ADDR) // 4]
            user.active = data & 1
            user.channel = (data >> 1) & 7
        elif USER_TAU_ADDR <= addr < USER_TAU_ADDR + 4 * USERS:
            number = (addr - USER_TAU_ADDR) // 4
            self.users[number].tau = data & 0xFFF
            return number
        elif USER_NU_ADDR <= addr < USER_NU_ADDR + 4 * USERS:
            number = (addr - USER_NU_ADDR) // 4
            self.users[number].nu = signed12(data)
            return number
        elif USER_COUNT_ADDR <= addr < USER_COUNT_ADDR + 4 * USERS:
            user = self.users[(addr - USER_COUNT_ADDR) // 4]
            user.matches = 0
            user.measurements = 0
        return None

    def read(self, addr):
        """Read of a register that the model keeps (lane status excluded)."""
        addr &= 0xFFFC
        if addr == 0x0000:
            return IDENTIFICATION_REVISION_2 if self.revision >= 2 else IDENTIFICATION
        if addr == 0x0004:
            return BINS_PER_CYCLE | (LANES << 8) | (USERS << 16)
        if addr == THRESHOLD_ADDR:
            return self.threshold
        if addr == USERS_ADDR:
            return self.users_limit
        if addr == TOLERANCE_ADDR:
            return self.tolerance
        if addr == LOOP_ADDR:
            return self.loop
        if addr == LANE_ENABLE_ADDR and self.revision >= 2:
            return self.lane_enable
        if CHAN_FREQ_ADDR <= addr < CHAN_FREQ_ADDR + 4 * CHANNELS:
            return self.chan_freq[(addr - CHAN_FREQ_ADDR) // 4]
        if USER_CONFIG_ADDR <= addr < USER_CONFIG_ADDR + 4 * USERS:
            user = self.users[(addr - USER_CONFIG_ADDR) // 4]
            return user.active | (user.channel << 1)
        if USER_TAU_ADDR <= addr < USER_TAU_ADDR + 4 * USERS:
            return self.users[(addr - USER_TAU_ADDR) // 4].tau
        if USER_NU_ADDR <= addr < USER_NU_ADDR + 4 * USERS:
            return self.users[(addr - USER_NU_ADDR) // 4].nu & 0xFFFFFFFF
        if USER_COUNT_ADDR <= addr < USER_COUNT_ADDR + 4 * USERS:
            user = self.users[(addr - USER_COUNT_ADDR) // 4]
            return (user.matches & 0xFFFF) | ((user.measurements & 0xFFFF) << 16)
        return 0


# Matching and tracking

def residue_error(pos, predicted):
    err = ((pos % 256) - predicted) % 256
    return err - 256 if err >= 128 else err


def match(registers, channel, pos):
    """Matched user number and its error, or (None, None)."""
    best = None
    best_err = None
    for number, user in enumerate(registers.users):
        if not user.active or user.channel != channel:
            continue
        err = residue_error(pos, user.predicted)
        if abs(err) > registers.tolerance:
            continue
        if best is None or abs(err) < abs(best_err):
            best = number
            best_err = err
    return best, best_err


def symbol_value(pos, predicted, half, sf):
    n = 1 << sf
    return (((pos - half * 8 * n - predicted + 128) % (16 * n)) >> 8) % (1 << (sf - 4))


def result_word(sequence, user, field, matched, taken, rank):
    return ((sequence & 0xFFFF) << 16 | (user & 0x3F) << 10 | (field & 0x3F) << 4
            | int(matched) << 3 | int(taken) << 2 | (rank & 3))


@dataclass(frozen=True)
class Result:
    window: int
    rank: int
    word: int
    report: lane.Report
    answer: lane.Answer


class Tracker:
    """Matcher and loops, with the window-age sets.

    Windows are named by their index in the stream, which is also their
    dispatch order.
    """

    def __init__(self, registers):
        self.registers = registers
        self.in_lanes = []
        self.taken_sets = [set() for _ in range(USERS)]

    def dispatch(self, window):
        self.in_lanes.append(window)

    def finish(self, window):
        self.in_lanes.remove(window)
        for taken in self.taken_sets:
            taken.discard(window)

    def clear_user(self, number):
        self.taken_sets[number] = set()

    def write(self, addr, data):
        changed = self.registers.write(addr, data)
        if changed is not None:
            self.clear_user(changed)

    def serve(self, window, descriptor, report):
        registers = self.registers
        number, err = match(registers, descriptor.channel, report.position)
        if number is None:
            answer = lane.Answer(False)
            word = result_word(descriptor.sequence, 0, report.position >> 4, False, False,
                               report.rank)
            return word, answer

        user = registers.users[number]
        answer = lane.Answer(True, number, user.tau, user.nu)
        value = symbol_value(report.position, user.predicted, descriptor.half, descriptor.sf)
        taken = window not in self.taken_sets[number]
        user.matches = (user.matches + 1) & 0xFFFF
        if taken:
            measurement = 16 * err
            tau = (user.tau + user.nu + (measurement >> registers.gain_timing)) % 4096
            nu = user.nu + (measurement >> registers.gain_freq)
            user.tau = tau
            user.nu = max(-2048, min(2047, nu))
            user.measurements = (user.measurements + 1) & 0xFFFF
            self.taken_sets[number] = {w for w in self.in_lanes if w <= window}
        word = result_word(descriptor.sequence, number, value, True, taken, report.rank)
        return word, answer


# Dispatch

@dataclass
class Lane:
    processing: object = None
    waiting: object = None
    receiving: object = None
    started: int = -1

    @property
    def idle(self):
        return self.processing is None and self.waiting is None and self.receiving is None

    @property
    def memory_free(self):
        return self.waiting is None and self.receiving is None


class Dispatcher:
    """Lane of each window, from the lanes' state and LANE_ENABLE.

    A window is named by any label. Its descriptor claims a lane's window
    memory, its last sample beat completes it, and the lane starts it when
    the window before it is finished. The window memory counts as free from
    the start, since the transaction level has no time for FFT stage 1.
    """

    def __init__(self, registers):
        self.registers = registers
        self.lanes = [Lane() for _ in range(LANES)]
        self.held = None
        self.starts = 0
        self.lane_of = {}
        self.ended = set()

    def choose(self):
        """Enabled idle lane, the lowest first, else the enabled free window memory whose
        window started first, else None."""
        enabled = [number for number in range(LANES) if self.registers.lane_enable >> number & 1]
        for number in enabled:
            if self.lanes[number].idle:
                return number
        free = [number for number in enabled if self.lanes[number].memory_free]
        if not free:
            return None
        return min(free, key=lambda number: self.lanes[number].started)

    def descriptor(self, window):
        """Descriptor beat of a window; returns its lane, or None while it is held."""
        if self.held is not None:
            raise ValueError(f"descriptor of {window} arrived behind the held {self.held}")

        # The successor of a cut window goes to its lane, enabled or not
        for number, lane in enumerate(self.lanes):
            if lane.receiving is not None:
                del self.lane_of[lane.receiving]
                lane.receiving = window
                self.lane_of[window] = number
                return number

        number = self.choose()
        if number is None:
            self.held = window
            return None
        self.lanes[number].receiving = window
        self.lane_of[window] = number
        return number

    def complete(self, window):
        """Last sample beat of a window that has a lane."""
        lane = self.lanes[self.lane_of[window]]
        if lane.receiving != window:
            raise ValueError(f"{window} is not receiving samples")
        lane.receiving = None
        if lane.processing is None:
            self.start(lane, window)
        else:
            lane.waiting = window

    def start(self, lane, window):
        lane.processing = window
        lane.started = self.starts
        self.starts += 1
        if window in self.ended:
            self.finish(window)
        else:
            self.release()

    def finish(self, window):
        """Last report of a window; the lane starts its waiting window.

        A window without reports is done as soon as it arrives, so it is
        finished when its lane starts it.
        """
        lane = self.lanes[self.lane_of[window]]
        if lane.processing != window:
            self.ended.add(window)
            return
        self.ended.discard(window)
        lane.processing = None
        if lane.waiting is not None:
            waiting = lane.waiting
            lane.waiting = None
            self.start(lane, waiting)
        else:
            self.release()

    def release(self):
        """Give the held descriptor a lane once one is enabled and free."""
        if self.held is None:
            return
        number = self.choose()
        if number is not None:
            window = self.held
            self.held = None
            self.lanes[number].receiving = window
            self.lane_of[window] = number


class Model:
    """Chickadee-MUD at the transaction level."""

    def __init__(self, revision=1):
        self.registers = Registers(revision)
        self.tracker = Tracker(self.registers)
        self.dispatcher = Dispatcher(self.registers)

    def write(self, addr, data):
        self.tracker.write(addr, data)
        self.dispatcher.release()

    def reset(self):
        """rst_n: windows in the lanes are lost, user memories are kept."""
        self.registers.reset()
        self.tracker = Tracker(self.registers)
        self.dispatcher = Dispatcher(self.registers)

    def spectrum(self, window):
        d = window.descriptor
        return lane.spectrum(window.i_samples, window.q_samples, d.sf,
                             self.registers.chan_freq[d.channel])

    def run(self, windows, order=None, writes=None):
        """Serve windows and return their results in match order.

        ``order`` lists a window index for every match; by default every
        window is served completely, one after the other. ``writes`` maps a
        window index to register writes made just before that window is
        dispatched.
        """
        writes = writes or {}
        spectra = {}
        lanes = {}
        pending = {}
        dispatched = 0
        results = []

        def dispatch_through(index):
            nonlocal dispatched
            while dispatched <= index:
                for addr, data in writes.get(dispatched, []):
                    self.write(addr, data)
                window = windows[dispatched]
                spectra[dispatched] = self.spectrum(window)
                generator = lane.window_reports(*spectra[dispatched], window.descriptor.sf,
                                                self.registers.threshold,
                                                self.registers.peaks_per_window)
                if self.dispatcher.descriptor(dispatched) is None:
                    raise ValueError(f"window {dispatched} has no enabled lane")
                self.dispatcher.complete(dispatched)
                self.tracker.dispatch(dispatched)
                lanes[dispatched] = generator
                advance(dispatched, None)
                dispatched += 1

        def advance(index, answer):
            try:
                if answer is None:
                    pending[index] = next(lanes[index])
                else:
                    pending[index] = lanes[index].send(answer)
            except StopIteration:
                pending[index] = None
                self.tracker.finish(index)
                self.dispatcher.finish(index)

        def serve(index):
            dispatch_through(index)
            report = pending[index]
            if report is None:
                raise ValueError(f"window {index} has no report left")
            lane = self.dispatcher.lanes[self.dispatcher.lane_of[index]]
            if lane.processing != index:
                raise ValueError(f"window {index} reports before its lane has started it")
            word, answer = self.tracker.serve(index, windows[index].descriptor, report)
            results.append(Result(index, report.rank, word, report, answer))
            advance(index, answer)

        if order is None:
            for index in range(len(windows)):
                dispatch_through(index)
                while pending[index] is not None:
                    serve(index)
        else:
            for index in order:
                serve(index)
            dispatch_through(len(windows) - 1)
            left = [index for index, report in pending.items() if report is not None]
            if left:
                raise ValueError(f"windows {left} still have reports")
        self.spectra = spectra
        return results
