# =============================================================================
# sangay_model.py   Reference model of the Sangay-TSN bridge
# =============================================================================

import heapq
import zlib

# -----------------------------------------------------------------------------
# Sizes and wire timing
# -----------------------------------------------------------------------------

NUM_PORTS     = 8
NUM_TC        = 4
NUM_CELLS     = 512
NUM_DESC      = 512
CELL_BYTES    = 64
FRAME_MIN     = 60
FRAME_MAX     = 1532
BYTE_NS       = 80
PREAMBLE      = 8
FCS_BYTES     = 4
IPG_BYTES     = 12
CYCLE_NS      = 10
HORIZON_NS    = 262144
NS_PER_SECOND = 1_000_000_000
PPS_LATENCY   = 25
START_ALLOW   = 256
MIN_ENTRY_NS  = 5000

# Pipeline latencies in ns. The chip fixes none of them at its pins, so the
# cases keep every decision several microseconds away from them.
HEADER_BYTES  = 32
HEADER_NS     = 400
EOF_NS        = 500
LINK_NS       = 100
RELEASE_NS    = 800
SPI_COMMIT_NS = 60

# Transmit window of a gated copy: from the opening of its gate (or the end
# of its frame on the ingress wire) to a late release, and never ending more
# than WINDOW_OVERRUN_NS after the gate closes
WINDOW_EARLY_NS   = 200
WINDOW_LATE_NS    = 8000
WINDOW_OVERRUN_NS = 1000

# Copies within this time of a reset may be cut short or lost
RESET_GUARD_NS    = 5000

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

CHIP_ID          = 0x0000
CHIP_STATUS      = 0x0001
IRQ_STATUS       = 0x0002
IRQ_MASK         = 0x0003
AGING_PERIOD     = 0x0004
TOD_NS           = 0x0005
TOD_SEC          = 0x0006
TOD_ADJUST       = 0x0007
PPS_CTRL         = 0x0008
PPS_OFFSET       = 0x0009
MDIO_CMD         = 0x000A
MDIO_DATA        = 0x000B
PERF_ELIM        = 0x000C
PERF_ELIG_CHECKS = 0x000D
PERF_ELIG_CYCLES = 0x000E
PERF_READ_MAX    = 0x000F
FREE_CELLS       = 0x0010

CHIP_ID_VALUE    = 0x5A6E0001

# Registers that only hold what was written, with their implemented bits
PLAIN_REGISTERS = {
    TOD_ADJUST: 0x0000FFFF,
    PPS_CTRL:   0xFFFFFF03,
}

PORT_CTRL        = 0x0
PORT_DEFAULT     = 0x1
GATE_CTRL        = 0x2
GATE_CHANGE      = 0x3
CNT_RX_GOOD      = 0x4
CNT_RX_BAD       = 0x5
CNT_DROP_DUP     = 0x6
CNT_DROP_ROGUE   = 0x7
CNT_DROP_NOBUF   = 0x8
CNT_TX           = 0x9
CNT_DROP_OVERSIZE = 0xA

COUNTER_NAMES = {
    CNT_RX_GOOD:       "rx_good",
    CNT_RX_BAD:        "rx_bad",
    CNT_DROP_DUP:      "drop_dup",
    CNT_DROP_ROGUE:    "drop_rogue",
    CNT_DROP_NOBUF:    "drop_nobuf",
    CNT_TX:            "tx",
    CNT_DROP_OVERSIZE: "drop_oversize",
}


def port_reg(port, offset):
    return 0x0100 + 16 * port + offset


def max_sdu_reg(port, tc):
    return 0x0180 + 8 * port + tc


def stream_reg(vid):
    return 0x1000 + vid


def history_reg(handle, high):
    return 0x2000 + 2 * handle + (1 if high else 0)


def gate_pending_reg(port, entry):
    return 0x4000 + 64 * port + entry


# -----------------------------------------------------------------------------
# Stream table entry
# -----------------------------------------------------------------------------

class StreamEntry:

    def __init__(self, mask=0, handle=0, tc=0, recover=False, valid=True):
        self.mask    = mask & 0xFF
        self.handle  = handle & 0x1FF
        self.tc      = tc & 0x7
        self.recover = bool(recover)
        self.valid   = bool(valid)

    def word(self):
        return (self.mask
                | (self.handle << 8)
                | (self.tc << 17)
                | (int(self.recover) << 20)
                | (int(self.valid) << 21))

    @staticmethod
    def from_word(word):
        return StreamEntry(mask=word & 0xFF,
                           handle=(word >> 8) & 0x1FF,
                           tc=(word >> 17) & 0x7,
                           recover=(word >> 20) & 1,
                           valid=(word >> 21) & 1)


# -----------------------------------------------------------------------------
# History word and vector recovery
# -----------------------------------------------------------------------------

class History:

    def __init__(self, recovered=0, window=0, take_any=True, age=0):
        self.recovered = recovered & 0xFFFF
        self.window    = window & 0xFFFFFFFF
        self.take_any  = bool(take_any)
        self.age       = age & 0xF

    def word(self):
        return (self.recovered
                | (self.window << 16)
                | (int(self.take_any) << 48)
                | (self.age << 49))

    @staticmethod
    def from_word(word):
        return History(recovered=word & 0xFFFF,
                       window=(word >> 16) & 0xFFFFFFFF,
                       take_any=(word >> 48) & 1,
                       age=(word >> 49) & 0xF)

    def copy(self):
        return History.from_word(self.word())


def sequence_delta(seq, recovered):
    delta = (seq - recovered) & 0xFFFF
    if delta >= 0x8000:
        delta -= 0x10000
    return delta


def recovery_check(history, seq):
    if history.take_any:
        return "accept"
    delta = sequence_delta(seq, history.recovered)
    if abs(delta) >= 32:
        return "rogue"
    if delta <= 0 and (history.window >> (-delta)) & 1:
        return "dup"
    return "accept"


def recovery_update(history, seq):
    result = history.copy()
    if history.take_any:
        result.recovered = seq
        result.window    = 1
        result.take_any  = False
    else:
        delta = sequence_delta(seq, history.recovered)
        if delta > 0:
            result.window    = ((history.window << delta) | 1) & 0xFFFFFFFF
            result.recovered = seq
        else:
            result.window    = history.window | (1 << (-delta))
    result.age = 0
    return result


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def fcs_bytes(data):
    return (zlib.crc32(bytes(data)) & 0xFFFFFFFF).to_bytes(4, "little")


class Frame:
    """One frame as the PHY sends it, without preamble and FCS."""

    def __init__(self, data, fcs_error=False, rx_er_at=-1, extra=b""):
        self.data      = bytes(data)
        self.fcs_error = fcs_error
        self.rx_er_at  = rx_er_at
        self.extra     = bytes(extra)
        self.ident     = None
        self.parse()

    def parse(self):
        data = self.data
        self.tagged = False
        self.vid    = 0
        self.pcp    = 0
        self.rtag   = False
        self.seq    = 0
        offset = 12
        if len(data) >= 16 and data[12] == 0x81 and data[13] == 0x00:
            self.tagged = True
            self.pcp    = data[14] >> 5
            self.vid    = ((data[14] & 0x0F) << 8) | data[15]
            offset = 16
        if len(data) >= offset + 6 and data[offset] == 0xF1 and data[offset + 1] == 0xC1:
            self.rtag = True
            self.seq  = (data[offset + 4] << 8) | data[offset + 5]

    @property
    def length(self):
        return len(self.data)

    @property
    def wire_bytes(self):
        # Bytes after the SFD, the FCS and any trailing bytes included
        return len(self.data) + FCS_BYTES + len(self.extra)

    @property
    def good(self):
        return (not self.fcs_error
                and self.rx_er_at < 0
                and not self.extra
                and FRAME_MIN <= len(self.data) <= FRAME_MAX)

    def wire_ns(self):
        return (PREAMBLE + self.wire_bytes) * BYTE_NS


def build_frame(ident, length, vid=None, pcp=0, seq=None, tag=0, seed=0):
    """Frame with a VLAN tag (vid) and an R-tag (seq) where given.

    The payload starts with the frame number and a copy tag, so that every
    frame of a case is distinct and twins can be told apart.
    """
    data = bytearray()
    data += bytes([0x02, 0x00, 0x5A, 0x00, (ident >> 8) & 0xFF, ident & 0xFF])
    data += bytes([0x02, 0x00, 0x5A, 0x01, 0x00, tag & 0xFF])
    if vid is not None:
        data += bytes([0x81, 0x00, ((pcp & 7) << 5) | ((vid >> 8) & 0x0F), vid & 0xFF])
    if seq is not None:
        data += bytes([0xF1, 0xC1, 0x00, 0x00, (seq >> 8) & 0xFF, seq & 0xFF])
    data += bytes([0x88, 0xB5])
    data += ident.to_bytes(4, "big")
    data += bytes([tag & 0xFF])
    state = (ident * 2654435761 + seed * 40503 + tag * 977 + 12345) & 0xFFFFFFFF
    while len(data) < length:
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        data.append((state >> 16) & 0xFF)
    return bytes(data[:length])


# -----------------------------------------------------------------------------
# Gate lists
# -----------------------------------------------------------------------------

class GateSegment:
    """An operational list from its start time, repeated until replaced."""

    def __init__(self, start, entries):
        self.start   = start
        self.entries = list(entries)
        self.cycle   = sum(interval for _, interval in entries)


class GatePort:

    def __init__(self):
        self.enabled  = False
        self.segments = []

    def segment_at(self, t):
        current = None
        for segment in self.segments:
            if segment.start <= t:
                current = segment
        return current

    def boundaries(self, t_from, t_to):
        """Every time in (t_from, t_to] at which a gate state may change."""
        result = []
        for index, segment in enumerate(self.segments):
            end = self.segments[index + 1].start if index + 1 < len(self.segments) else None
            if end is not None and end <= t_from:
                continue
            if segment.start > t_to:
                continue
            if t_from < segment.start <= t_to:
                result.append(segment.start)
            if segment.cycle <= 0:
                continue
            base = segment.start
            phase = max(0, (t_from - base) // segment.cycle)
            t = base + phase * segment.cycle
            while t <= t_to and (end is None or t < end):
                for _, interval in segment.entries:
                    t += interval
                    if t_from < t <= t_to and (end is None or t < end):
                        result.append(t)
        return sorted(set(result))

    def states(self, t, listed=False):
        """Gate states at time t, or None where no list is defined.

        With listed, the states of the list whether or not the gates are on.
        """
        if not self.enabled and not listed:
            return 0xFF
        segment = self.segment_at(t)
        if segment is None:
            return None
        offset = (t - segment.start) % segment.cycle
        for states, interval in segment.entries:
            if offset < interval:
                return states
            offset -= interval
        return segment.entries[-1][0]

    def is_open(self, tc, t):
        states = self.states(t)
        if states is None:
            raise ModelError("traffic on a gated port before its first list swap")
        return bool((states >> tc) & 1)

    def close_time(self, tc, t):
        """Time at which the gate of tc next closes, or None within the horizon."""
        if not self.enabled:
            return None
        for boundary in self.boundaries(t, t + HORIZON_NS):
            if not self.is_open(tc, boundary):
                return boundary
        return None

    def opened_at(self, tc, t):
        """Time at which the open period of tc that holds t began."""
        start = t - HORIZON_NS
        for boundary in self.boundaries(t - HORIZON_NS, t):
            if not self.is_open(tc, boundary):
                continue
            if boundary <= self.first_start() or not self.is_open(tc, boundary - 1):
                start = boundary
        return start

    def first_start(self):
        return self.segments[0].start if self.segments else 0

    def open_periods(self, tc, t_from, t_to):
        """Open periods (start, end) of tc that overlap [t_from, t_to]."""
        periods = []
        points = [t_from] + self.boundaries(t_from, t_to) + [t_to]
        for start, end in zip(points, points[1:]):
            states = self.states(start, listed=True)
            if start == end or states is None or not (states >> tc) & 1:
                continue
            if periods and periods[-1][1] == start:
                periods[-1] = (periods[-1][0], end)
            else:
                periods.append((start, end))
        return periods

class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Copies and transmit records
# -----------------------------------------------------------------------------

class Copy:

    def __init__(self, frame_rec, port, tc):
        self.frame_rec = frame_rec
        self.port      = port
        self.tc        = tc
        self.length    = frame_rec.frame.length
        self.t_link    = None
        self.t_release = None
        self.t_start   = None
        self.t_end     = None
        self.close     = None
        self.fate      = "queued"
        self.window    = None
        self.optional  = False
        self.truncated_ok = False
        self.serial    = 0

    def tx_ns(self):
        return (self.length + FCS_BYTES + PREAMBLE + IPG_BYTES) * BYTE_NS

    def wire_ns(self):
        return (self.length + FCS_BYTES + PREAMBLE) * BYTE_NS


class FrameRecord:

    def __init__(self, ident, port, frame, t_start):
        self.ident    = ident
        self.port     = port
        self.frame    = frame
        self.t_start  = t_start
        self.t_header = t_start + (PREAMBLE + min(HEADER_BYTES, frame.wire_bytes)) * BYTE_NS + HEADER_NS
        self.t_eof    = t_start + frame.wire_ns() + EOF_NS
        self.fate     = None
        self.mask     = 0
        self.entry    = None
        self.cells    = 0
        self.refs     = 0
        self.copies   = []
        self.order    = None
        self.epoch    = 0
        self.optional = False
        self.near     = False
        self.margin   = None


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------

class Chip:
    """Frame-level model of the bridge with its registers and counters."""

    def __init__(self, num_tc=NUM_TC, nodesc_count_per_copy=False):
        self.num_tc = num_tc
        self.nodesc_count_per_copy = nodesc_count_per_copy
        self.events  = []
        self.serial  = 0
        self.now     = 0
        self.frames  = []
        self.margins = []
        self.epoch   = 0
        self.copies  = 0
        self.tx_log  = [[] for _ in range(NUM_PORTS)]
        self.reset(0)

    # -- reset --------------------------------------------------------------

    def reset(self, t):
        self.now          = t
        self.events       = []
        self.port_enable  = [False] * NUM_PORTS
        self.port_reset   = [False] * NUM_PORTS
        self.port_default = [0] * NUM_PORTS
        self.max_sdu      = [[FRAME_MAX] * 8 for _ in range(NUM_PORTS)]
        self.counters     = [{name: 0 for name in COUNTER_NAMES.values()} for _ in range(NUM_PORTS)]
        self.free_cells   = NUM_CELLS
        self.free_desc    = NUM_DESC
        self.queues       = [[[] for _ in range(8)] for _ in range(NUM_PORTS)]
        self.released     = [[] for _ in range(NUM_PORTS)]
        self.wire_free    = [0] * NUM_PORTS
        self.committed    = [0] * NUM_PORTS
        self.committed_t  = [0] * NUM_PORTS
        self.gates        = [GatePort() for _ in range(NUM_PORTS)]
        self.gate_ctrl    = [0] * NUM_PORTS
        self.gate_change  = [0] * NUM_PORTS
        self.list_sel     = [0] * NUM_PORTS
        self.gate_lists   = [[[None] * 64 for _ in range(2)] for _ in range(NUM_PORTS)]
        self.swap_armed   = [False] * NUM_PORTS
        self.tod_base     = t
        self.sec_base     = 0
        self.tod_written  = t
        self.adjust_armed = False
        self.irq_status   = 0
        self.irq_mask     = 0
        self.aging_period = 0
        self.pps_offset   = 0
        self.pps_stamped  = False
        self.plain        = {}
        self.in_flight    = {}
        self.history_hold = 0
        self.rx_blocked   = [t] * NUM_PORTS
        if not hasattr(self, "stream_table"):
            self.stream_table = {}
            self.history      = {}

    def chip_reset(self, t, low=100):
        """Reset pin low from t: the copies on the wire may be cut short."""
        self.run_until(t)
        for port in range(NUM_PORTS):
            kept = []
            for copy in self.tx_log[port]:
                if copy.t_end is None or copy.t_end <= t - RESET_GUARD_NS:
                    kept.append(copy)
                elif copy.t_start < t + RESET_GUARD_NS:
                    copy.optional = True
                    copy.truncated_ok = True
                    kept.append(copy)
            self.tx_log[port] = kept
        for record in self.frames:
            if record.t_start < t and record.epoch == self.epoch:
                if record.fate == "linked":
                    for copy in record.copies:
                        if copy.fate == "queued":
                            copy.fate = "reset"
                elif record.t_eof + RESET_GUARD_NS > t:
                    record.fate = "reset"
        future = [event for event in self.events
                  if event[2] in ("header", "eof") and event[3][0].t_start >= t]
        self.epoch += 1
        for event in future:
            event[3][0].epoch = self.epoch
        self.reset(t)
        self.rx_blocked = [t + low] * NUM_PORTS
        self.events = future
        heapq.heapify(self.events)

    # -- events -------------------------------------------------------------

    def schedule(self, t, kind, *data):
        self.serial += 1
        heapq.heappush(self.events, (t, self.serial, kind, data))

    def run_until(self, t):
        while self.events and self.events[0][0] <= t:
            time, _, kind, data = heapq.heappop(self.events)
            self.now = time
            getattr(self, "on_" + kind)(*data)
        self.now = max(self.now, t)

    # -- registers ----------------------------------------------------------

    def tod(self, t):
        return t - self.tod_base

    def tod_ns(self, t):
        return (t - self.tod_base) % NS_PER_SECOND

    def tod_sec(self, t):
        return (self.sec_base + (t - self.tod_base) // NS_PER_SECOND) & 0xFFFFFFFF

    def set_tod(self, t, ns, sec):
        """Time of day (ns, sec) at time t from now on."""
        self.tod_base    = t - ns
        self.sec_base    = sec
        self.tod_written = t

    def pps_edge(self, t):
        """Rising edge of pps_in at the pin at time t.

        The edge is stamped PPS_LATENCY later. With the discipline on, the
        time is stepped so that the edge falls on the nearer second boundary,
        and a pending TOD_ADJUST is added once whether or not it is on.
        """
        self.run_until(t)
        stamp = self.tod_ns(t + PPS_LATENCY)
        self.irq_status |= 0x04
        self.pps_offset = stamp
        self.pps_stamped = True
        ns, sec = self.tod_ns(t), self.tod_sec(t)
        before = sec * NS_PER_SECOND + ns
        if self.plain.get(PPS_CTRL, 0) & 1:
            if stamp >= NS_PER_SECOND // 2:
                sec += 1
            ns = 0
        if self.adjust_armed:
            adjust = self.plain.get(TOD_ADJUST, 0)
            if adjust & 0x8000:
                adjust -= 0x10000
            ns += adjust
            self.adjust_armed = False
        if ns < 0 or ns >= NS_PER_SECOND:
            raise ModelError("PPS step leaves the second; no case relies on the fold")
        self.shift_gates(sec * NS_PER_SECOND + ns - before)
        self.set_tod(t, ns, sec)
        return stamp

    def shift_gates(self, step):
        """A step of the time of day moves every later gate event by -step."""
        if step == 0:
            return
        if any(self.swap_armed):
            raise ModelError("time of day stepped with a list swap armed")
        for port, gates in enumerate(self.gates):
            for segment in gates.segments:
                segment.start -= step
            self.kick(port, self.now)

    def sim_time(self, tod_ns):
        """First time from the last write of TOD_NS at which it reads tod_ns."""
        t = tod_ns + self.tod_base
        if t < self.tod_written:
            t += NS_PER_SECOND
        return t

    def csr_write(self, t, addr, data):
        self.run_until(t)
        if addr == IRQ_STATUS:
            self.irq_status &= ~data
        elif addr == IRQ_MASK:
            self.irq_mask = data & 0x1F
        elif addr == AGING_PERIOD:
            self.aging_period = data & 0xFFFFFF
        elif addr in (TOD_NS, TOD_SEC):
            if any(gates.enabled for gates in self.gates):
                raise ModelError("time of day written while gates run")
            if addr == TOD_NS:
                self.set_tod(t, data & 0x3FFFFFFF, self.tod_sec(t))
            else:
                self.set_tod(t, self.tod_ns(t), data & 0xFFFFFFFF)
        elif addr == TOD_ADJUST:
            self.plain[addr] = data & PLAIN_REGISTERS[addr]
            self.adjust_armed = True
        elif addr in PLAIN_REGISTERS:
            self.plain[addr] = data & PLAIN_REGISTERS[addr]
        elif 0x0100 <= addr < 0x0180:
            port, offset = (addr - 0x0100) // 16, (addr - 0x0100) % 16
            self.write_port_reg(t, port, offset, data)
        elif 0x0180 <= addr < 0x01C0:
            port, tc = (addr - 0x0180) // 8, (addr - 0x0180) % 8
            if tc < self.num_tc:
                self.max_sdu[port][tc] = data & 0x7FF
                self.kick(port, t)
        elif 0x1000 <= addr < 0x1200:
            self.stream_table[addr - 0x1000] = data & 0x3FFFFF
        elif 0x2000 <= addr < 0x2400:
            handle = (addr - 0x2000) // 2
            if addr & 1:
                word = ((data & 0xFFFFFFFF) << 32) | self.history_hold
                self.history[handle] = History.from_word(word)
            else:
                self.history_hold = data & 0xFFFFFFFF
        elif 0x4000 <= addr < 0x4200:
            port, entry = (addr - 0x4000) // 64, (addr - 0x4000) % 64
            pending = 1 - self.list_sel[port]
            self.gate_lists[port][pending][entry] = ((data >> 24) & 0xFF, data & 0xFFFFFF)

    def write_port_reg(self, t, port, offset, data):
        if offset == PORT_CTRL:
            if self.port_enable[port] and not data & 1:
                self.cut_ingress(port)
            self.port_enable[port] = bool(data & 1)
            reset = bool(data & 2)
            if reset and not self.port_reset[port]:
                self.begin_port_reset(t, port)
            if not reset and self.port_reset[port]:
                self.rx_blocked[port] = t
            self.port_reset[port] = reset
            self.kick(port, t)
        elif offset == PORT_DEFAULT:
            self.port_default[port] = data & 0x3FFFFF
        elif offset == GATE_CTRL:
            self.gate_ctrl[port] = data & 0x3F3F01
            self.gates[port].enabled = bool(data & 1)
            if data & 2:
                self.arm_swap(t, port, (data >> 16) & 0x3F)
            self.kick(port, t)
        elif offset == GATE_CHANGE:
            self.gate_change[port] = data & 0xFFFFFFFF

    def arm_swap(self, t, port, pending_length):
        """The lookahead sees the pending list from its change time on."""
        change = self.sim_time(self.gate_change[port])
        if change <= t:
            raise ModelError("gate change time already past at arming")
        if self.gates[port].enabled and change - t < HORIZON_NS:
            raise ModelError("swap armed less than one horizon before its change time")
        pending = 1 - self.list_sel[port]
        entries = self.gate_lists[port][pending][:pending_length + 1]
        if any(entry is None for entry in entries):
            raise ModelError("swap to a list with unwritten entries")
        for _, interval in entries:
            if interval < MIN_ENTRY_NS:
                raise ModelError("gate entry shorter than the minimum entry length")
        self.swap_armed[port] = True
        self.gates[port].segments.append(GateSegment(change, entries))
        self.schedule(change, "swap", port)

    def on_swap(self, port):
        self.list_sel[port] = 1 - self.list_sel[port]
        pending_field = (self.gate_ctrl[port] >> 16) & 0x3F
        self.gate_ctrl[port] = (self.gate_ctrl[port] & ~0x3F00) | (pending_field << 8)
        self.swap_armed[port] = False
        self.irq_status |= 0x10
        self.kick(port, self.now)

    def csr_read(self, t, addr):
        self.run_until(t)
        if addr == CHIP_ID:
            return CHIP_ID_VALUE
        if addr == CHIP_STATUS:
            return 1
        if addr == FREE_CELLS:
            return self.free_cells | (self.free_desc << 16)
        if addr == IRQ_STATUS:
            return self.irq_status
        if addr == IRQ_MASK:
            return self.irq_mask
        if addr == AGING_PERIOD:
            return self.aging_period
        if addr == TOD_SEC:
            return self.tod_sec(t)
        if addr == PPS_OFFSET and not self.pps_stamped:
            return 0
        if addr in PLAIN_REGISTERS:
            return self.plain.get(addr, 0)
        if 0x0100 <= addr < 0x0180:
            port, offset = (addr - 0x0100) // 16, (addr - 0x0100) % 16
            if offset == PORT_CTRL:
                return int(self.port_enable[port]) | (int(self.port_reset[port]) << 1)
            if offset == PORT_DEFAULT:
                return self.port_default[port]
            if offset == GATE_CTRL:
                value = self.gate_ctrl[port] & ~0x2
                return value | (2 if self.swap_armed[port] else 0)
            if offset == GATE_CHANGE:
                return self.gate_change[port]
            if offset in COUNTER_NAMES:
                name = COUNTER_NAMES[offset]
                value = min(self.counters[port][name], 0xFFFF)
                self.counters[port][name] = 0
                return value
        if 0x0180 <= addr < 0x01C0:
            port, tc = (addr - 0x0180) // 8, (addr - 0x0180) % 8
            return self.max_sdu[port][tc] if tc < self.num_tc else 0
        if 0x1000 <= addr < 0x1200:
            return self.stream_table.get(addr - 0x1000, 0)
        if 0x2000 <= addr < 0x2400:
            word = self.history.get((addr - 0x2000) // 2, History()).word()
            return (word >> 32) & 0xFFFFFFFF if addr & 1 else word & 0xFFFFFFFF
        if 0x4000 <= addr < 0x4200:
            return 0
        if addr in (PERF_ELIM, PERF_ELIG_CHECKS, PERF_ELIG_CYCLES, PERF_READ_MAX,
                    MDIO_CMD, MDIO_DATA, PPS_OFFSET, TOD_NS):
            return None
        raise ModelError("register 0x%04x has no model value" % addr)

    def count(self, port, name, amount=1):
        self.counters[port][name] += amount
        if name == "rx_bad":
            self.irq_status |= 0x01
        elif name.startswith("drop"):
            self.irq_status |= 0x02

    # -- ingress ------------------------------------------------------------

    def add_frame(self, ident, port, frame, t_start):
        record = FrameRecord(ident, port, frame, t_start)
        record.epoch = self.epoch
        if record.t_header <= self.now:
            raise ModelError("frame %d added after the model passed its header" % ident)
        self.frames.append(record)
        self.schedule(record.t_header, "header", record)
        self.schedule(record.t_eof, "eof", record)
        return record

    def lookup(self, record):
        frame = record.frame
        if frame.tagged and frame.vid < 512:
            word = self.stream_table.get(frame.vid)
            if word is None:
                raise ModelError("frame %d uses stream %d that was never written" % (record.ident, frame.vid))
        else:
            word = self.port_default[record.port]
        return StreamEntry.from_word(word)

    def allowed_mask(self):
        mask = 0
        for port in range(NUM_PORTS):
            if self.port_enable[port] and not self.port_reset[port]:
                mask |= 1 << port
        return mask

    def on_header(self, record):
        port = record.port
        if record.epoch != self.epoch or record.fate == "reset":
            return
        # After a reset the MAC waits for the carrier to drop first
        blocked = record.t_start < self.rx_blocked[port] and not record.optional
        if not self.port_enable[port] or self.port_reset[port] or blocked:
            record.fate = "ignored"
            return
        self.in_flight[port] = record
        if record.frame.wire_bytes < HEADER_BYTES:
            record.fate = "runt"
            return
        entry = self.lookup(record)
        record.entry = entry
        if not entry.valid:
            record.fate = "nomatch"
            self.count(port, "drop_nobuf")
            return
        mask = entry.mask & ~(1 << port) & self.allowed_mask() & 0xFF
        if mask == 0:
            record.fate = "empty"
            self.count(port, "drop_nobuf")
            return

        # The header check comes before the reservation, so a rejected frame
        # never holds descriptors, even when none are free
        if entry.recover and record.frame.rtag:
            history = self.history.get(entry.handle)
            if history is None:
                raise ModelError("stream handle %d history never written" % entry.handle)
            verdict = recovery_check(history, record.frame.seq)
            if verdict != "accept":
                record.fate = "header_" + verdict
                self.count(port, "drop_dup" if verdict == "dup" else "drop_rogue")
                return

        # Highest-numbered ports leave the mask until the descriptors fit
        needed = bin(mask).count("1")
        removed = 0
        for candidate in range(NUM_PORTS - 1, -1, -1):
            if needed <= self.free_desc:
                break
            if mask & (1 << candidate):
                mask &= ~(1 << candidate)
                needed -= 1
                removed += 1
        if removed:
            self.count(port, "drop_nobuf", removed if self.nodesc_count_per_copy else 1)
        if mask == 0:
            record.fate = "empty"
            return
        record.mask = mask
        record.refs = needed
        self.free_desc -= needed

        # A frame that finds too few cells keeps those it got until its end.
        # Cells are taken here at once, so a case lets only one frame meet
        # the last free cells.
        cells = (record.frame.length + CELL_BYTES - 1) // CELL_BYTES
        if cells > self.free_cells:
            record.cells = self.free_cells
            self.free_cells = 0
            record.fate = "nocell"
            self.count(port, "drop_nobuf")
            return
        self.free_cells -= cells
        record.cells = cells
        record.fate = "stored"

    def on_eof(self, record):
        port = record.port
        if record.epoch != self.epoch:
            return
        if self.in_flight.get(port) is record:
            del self.in_flight[port]
        if record.fate in ("ignored", "reset"):
            return
        frame = record.frame
        if not frame.good:
            self.count(port, "rx_bad")
            if record.fate in ("stored", "nocell"):
                self.free_cells += record.cells
                self.free_desc += record.refs
                record.fate = "bad"
            return
        self.count(port, "rx_good")
        if record.fate == "nocell":
            self.free_cells += record.cells
            self.free_desc += record.refs
            return
        if record.fate != "stored":
            return
        entry = record.entry
        if entry.recover and frame.rtag:
            history = self.history[entry.handle]
            verdict = recovery_check(history, frame.seq)
            if verdict != "accept":
                self.free_cells += record.cells
                self.free_desc += record.refs
                record.fate = "eof_" + verdict
                self.count(port, "drop_dup" if verdict == "dup" else "drop_rogue")
                return
            self.history[entry.handle] = recovery_update(history, frame.seq)
        record.fate = "linked"
        tc = min(entry.tc, self.num_tc - 1)
        for egress in range(NUM_PORTS):
            if record.mask & (1 << egress):
                copy = Copy(record, egress, tc)
                record.copies.append(copy)
                self.schedule(self.now + LINK_NS, "link", copy)

    def cut_ingress(self, port):
        """The frame being received is dropped without counting."""
        record = self.in_flight.get(port)
        if record is not None:
            if record.fate in ("stored", "nocell"):
                self.free_cells += record.cells
                self.free_desc += record.refs
            record.fate = "reset"
            del self.in_flight[port]

    def begin_port_reset(self, t, port):
        self.cut_ingress(port)
        for tc in range(8):
            for copy in self.queues[port][tc]:
                copy.fate = "drained"
                self.release_descriptor_and_cells(copy, descriptor=True)
            self.queues[port][tc] = []
        for copy in self.released[port]:
            if copy.t_end <= t - RESET_GUARD_NS:
                continue
            if copy.t_start < t + RESET_GUARD_NS:
                copy.fate = "truncated"
                copy.optional = True
                copy.truncated_ok = True
            else:
                copy.fate = "drained"
                self.tx_log[port].remove(copy)
            self.release_descriptor_and_cells(copy, descriptor=False)
        self.released[port] = []
        self.committed[port] = 0
        self.wire_free[port] = t

    # -- queues and release -------------------------------------------------

    def release_descriptor_and_cells(self, copy, descriptor):
        if descriptor:
            self.free_desc += 1
        record = copy.frame_rec
        record.refs -= 1
        if record.refs == 0:
            self.free_cells += record.cells

    def on_link(self, copy):
        port = copy.port
        if self.port_reset[port]:
            copy.fate = "drained"
            self.release_descriptor_and_cells(copy, descriptor=True)
            return
        copy.t_link = self.now
        self.queues[port][copy.tc].append(copy)
        self.kick(port, self.now)

    def kick(self, port, t):
        self.schedule(t, "evaluate", port)

    def committed_at(self, port, t):
        return max(0, self.committed[port] - (t - self.committed_t[port]))

    def on_evaluate(self, port):
        t = self.now
        if self.port_reset[port] or not self.port_enable[port]:
            return
        gates = self.gates[port]

        # Maximum SDU drops at the head of each queue
        for tc in range(self.num_tc):
            queue = self.queues[port][tc]
            while queue and queue[0].length > self.max_sdu[port][tc]:
                copy = queue.pop(0)
                copy.fate = "oversize"
                self.count(port, "drop_oversize")
                self.release_descriptor_and_cells(copy, descriptor=True)

        # One release per evaluation, then evaluate again
        if len(self.released[port]) >= 2:
            return
        # Highest open class whose head fits. A class that does not fit
        # passes the check to the next lower open class.
        committed = self.committed_at(port, t)
        candidate = None
        for tc in range(self.num_tc - 1, -1, -1):
            if not self.queues[port][tc] or not gates.is_open(tc, t):
                continue
            head = self.queues[port][tc][0]
            head_close = gates.close_time(tc, t)
            head_need = committed + head.tx_ns()
            if head_close is not None:
                left = head_close - t
                self.margins.append((head.frame_rec.ident, port, left - head_need))
                if head_need > left:
                    continue
            candidate, copy, close, need = tc, head, head_close, head_need
            break
        if candidate is None:
            self.schedule_gate_change(port, t)
            return
        self.queues[port][candidate].pop(0)
        self.free_desc += 1
        copy.t_release = t
        copy.close = close
        copy.fate = "sent"
        self.copies += 1
        copy.serial = self.copies
        self.committed[port] = need
        self.committed_t[port] = t
        start = max(t + RELEASE_NS, self.wire_free[port])
        copy.t_start = start
        if gates.enabled:
            opened = gates.opened_at(candidate, t)
            ingress_end = copy.frame_rec.t_start + copy.frame_rec.frame.wire_ns()
            low = max(opened, ingress_end) - WINDOW_EARLY_NS
            high = start + WINDOW_LATE_NS
            if close is not None:
                high = min(high, close - copy.wire_ns() + WINDOW_OVERRUN_NS)
            copy.window = (low, high)
        copy.t_end = start + copy.wire_ns()
        self.wire_free[port] = copy.t_end + IPG_BYTES * BYTE_NS
        self.released[port].append(copy)
        self.tx_log[port].append(copy)
        self.schedule(copy.t_end, "done", copy)
        self.kick(port, t + CYCLE_NS)

    def schedule_gate_change(self, port, t):
        gates = self.gates[port]
        if not gates.enabled:
            return
        boundaries = gates.boundaries(t, t + 4 * HORIZON_NS)
        if boundaries:
            self.schedule(boundaries[0], "evaluate", port)

    def on_done(self, copy):
        port = copy.port
        if copy not in self.released[port]:
            return
        self.released[port].remove(copy)
        self.release_descriptor_and_cells(copy, descriptor=False)
        self.count(port, "tx")
        other = sum(c.tx_ns() for c in self.released[port])
        self.committed[port] = other + START_ALLOW * CYCLE_NS
        self.committed_t[port] = self.now
        self.kick(port, self.now)
