#!/usr/bin/env python3
# ==============================================================================
# skylark_ref.py
# Transaction-level reference model of Skylark-DMC
# ==============================================================================

import argparse
import itertools
import math
import random
import sys

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# index: (name, bits, default)
REGISTERS = {
    0:  ("t_cl",          6,     22),
    1:  ("t_cwl",         6,     16),
    2:  ("t_rcd",         6,     22),
    3:  ("t_rp",          6,     22),
    4:  ("t_ras",         7,     52),
    5:  ("t_rc",          7,     74),
    6:  ("t_rrd_s",       4,      4),
    7:  ("t_rrd_l",       5,      8),
    8:  ("t_ccd_s",       4,      4),
    9:  ("t_ccd_l",       5,      8),
    10: ("t_faw",         7,     34),
    11: ("t_wtr_s",       4,      4),
    12: ("t_wtr_l",       5,     12),
    13: ("t_rtp",         5,     12),
    14: ("t_wr",          6,     24),
    15: ("t_rfc",        10,    560),
    16: ("t_refi",       15,  12480),
    17: ("dfi_wrlat",     4,      4),
    18: ("dfi_rden",      4,      6),
    19: ("map_bg_pos",    5,      0),
    20: ("map_ba_pos",    5,      2),
    21: ("budget0",      16,    400),
    22: ("budget1",      16,   1000),
    23: ("budget2",      16,   2000),
    24: ("budget3",      16,   4000),
    25: ("w_service",    10,    360),
    26: ("hc_step",       7,     48),
    27: ("credit_period", 4,      5),
    28: ("guard_window",  6,     24),
}

CMD_READ = 0
CMD_WRITE = 1
CMD_CONFIG = 2
CMD_RESERVED = 3

LINE_BITS = 27
LINE_BYTES = 64
DEADLINE_BITS = 16
DEADLINE_MOD = 1 << DEADLINE_BITS
READ_IGNORE_CYCLES = 64
CREDIT_LIMIT = 8
PATTERN_WINDOW = 8
PATTERN_BURSTS = 4
HC_DEPTH = 16


class Config:
    def __init__(self):
        self.values = {index: default for index, (_, _, default) in REGISTERS.items()}

    def __getattr__(self, name):
        for index, (register, _, _) in REGISTERS.items():
            if register == name:
                return self.values[index]
        raise AttributeError(name)

    def write(self, index, value):
        # unknown indices are answered and ignored
        if index not in REGISTERS:
            return
        bits = REGISTERS[index][1]
        self.values[index] = value & ((1 << bits) - 1)

    def budget(self, select):
        return self.values[21 + select]

    def address_map(self):
        return AddressMap(self.map_bg_pos, self.map_ba_pos)


# ------------------------------------------------------------------------------
# Timing conversion
# ------------------------------------------------------------------------------

# row commands leave on phase p0, column commands on p1
PHASE = {"ACT": 0, "PRE": 0, "PREA": 0, "REF": 0, "RD": 1, "RDA": 1, "WR": 1, "WRA": 1}


def cycles_between(t_tck, first, second):
    return math.ceil((t_tck + PHASE[first] - PHASE[second]) / 2)


def restart_schedule(config, release=0, init_complete=0):
    """Cycle of each command after a clk_ddr reset is released."""
    wait_start = release + READ_IGNORE_CYCLES
    precharge = wait_start + max(cycles_between(config.t_rc, "ACT", "PREA"),
                                 cycles_between(config.t_rfc, "REF", "PREA"))
    precharge = max(precharge, init_complete)
    refresh = precharge + cycles_between(config.t_rp, "PREA", "REF")
    first_command = refresh + math.ceil(config.t_rfc / 2)
    return {"precharge_all": precharge, "refresh": refresh, "first_command": first_command}


# ------------------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------------------

class AddressMap:
    def __init__(self, bg_pos=0, ba_pos=2):
        self.bg_pos = bg_pos
        self.ba_pos = ba_pos

    def valid(self):
        fields = {self.bg_pos, self.bg_pos + 1, self.ba_pos, self.ba_pos + 1}
        return len(fields) == 4 and max(fields) < LINE_BITS

    def decode(self, address):
        bg = (address >> self.bg_pos) & 3
        ba = (address >> self.ba_pos) & 3
        fixed = {self.bg_pos, self.bg_pos + 1, self.ba_pos, self.ba_pos + 1}
        rest = 0
        position = 0
        for bit in range(LINE_BITS):
            if bit in fixed:
                continue
            rest |= ((address >> bit) & 1) << position
            position += 1
        column = rest & 0x7F
        row = rest >> 7
        return (bg, ba, row, column)


# ------------------------------------------------------------------------------
# Deadlines
# ------------------------------------------------------------------------------

def wrap(value):
    return value % DEADLINE_MOD


def signed_difference(a, b):
    difference = wrap(a - b)
    if difference >= DEADLINE_MOD // 2:
        difference -= DEADLINE_MOD
    return difference


def earlier(a, b):
    return signed_difference(a, b) < 0


def urgent(deadline, now, service):
    return signed_difference(deadline, now) <= service


class HcEntry:
    def __init__(self, tag, cmd, location, deadline, line=None):
        self.tag = tag
        self.cmd = cmd
        self.location = location
        self.deadline = deadline
        self.line = line


class HcQueue:
    """Unissued HC entries, oldest first."""

    def __init__(self, config, depth=HC_DEPTH):
        self.config = config
        self.depth = depth
        self.entries = []

    def enqueue(self, tag, cmd, location, stamp, budget_select):
        if len(self.entries) >= self.depth:
            raise OverflowError("HC queue overflow")
        deadline = wrap(stamp + self.config.budget(budget_select))
        step = self.config.hc_step
        count = len(self.entries)

        # lower every older deadline that the new one constrains
        for position, entry in enumerate(self.entries):
            distance = count - position
            limit = wrap(deadline - step * distance)
            if earlier(limit, entry.deadline):
                entry.deadline = limit
        entry = HcEntry(tag, cmd, location, deadline)
        self.entries.append(entry)
        return entry

    def head_deadline(self):
        return self.entries[0].deadline if self.entries else None

    def select_pattern(self):
        return select_pattern(self.entries)

    def issue(self, tags):
        self.entries = [entry for entry in self.entries if entry.tag not in tags]


def select_pattern(entries, window=PATTERN_WINDOW, bursts=PATTERN_BURSTS):
    """Tags of one pattern: the head, then same-direction entries of new bank groups."""
    if not entries or entries[0].cmd not in (CMD_READ, CMD_WRITE):
        return []
    head = entries[0]
    chosen = [head.tag]
    groups = {head.location[0]}
    for position in range(1, min(window, len(entries))):
        entry = entries[position]
        if len(chosen) == bursts:
            break
        if entry.cmd != head.cmd or entry.location[0] in groups:
            continue
        if any(older.location == entry.location for older in entries[:position]):
            continue
        chosen.append(entry.tag)
        groups.add(entry.location[0])
    return chosen


class Credit:
    """HC burst credit, one burst every credit_period cycles, saturating."""

    def __init__(self, config):
        self.config = config
        self.bursts = CREDIT_LIMIT
        self.phase = 0

    def tick(self):
        self.phase += 1
        if self.phase == self.config.credit_period:
            self.phase = 0
            self.bursts = min(CREDIT_LIMIT, self.bursts + 1)

    def covers(self, bursts):
        return self.bursts >= bursts

    def charge(self, bursts):
        self.bursts -= bursts


# ------------------------------------------------------------------------------
# BE scheduling
# ------------------------------------------------------------------------------

class BeEntry:
    def __init__(self, tag, write, location, line=None):
        self.tag = tag
        self.write = write
        self.location = location
        self.line = line

    @property
    def bank(self):
        return self.location[0], self.location[1]

    @property
    def row(self):
        return self.location[2]


def be_select(entries, open_rows, guard=False, ready_banks=None):
    """Next BE command: ('column', tag), ('precharge', bank), ('activate', bank, row) or None."""

    def blocked(position):
        entry = entries[position]
        return any(older.location == entry.location for older in entries[:position])

    for position, entry in enumerate(entries):
        if open_rows.get(entry.bank) == entry.row and not blocked(position):
            return ("column", entry.tag)
    for position, entry in enumerate(entries):
        if blocked(position):
            continue
        if entry.bank in open_rows:
            return ("precharge", entry.bank)
        if guard:
            return None
        if ready_banks is not None and entry.bank not in ready_banks:
            return None
        return ("activate", entry.bank, entry.row)
    return None


def run_be(entries, open_rows, limit=100):
    """Column order of a BE queue served alone."""
    entries = list(entries)
    open_rows = dict(open_rows)
    order = []
    for _ in range(limit):
        if not entries:
            break
        command = be_select(entries, open_rows)
        if command[0] == "column":
            order.append(command[1])
            entries = [entry for entry in entries if entry.tag != command[1]]
        elif command[0] == "precharge":
            del open_rows[command[1]]
        else:
            open_rows[command[1]] = command[2]
    return order


# ------------------------------------------------------------------------------
# Clock divider
# ------------------------------------------------------------------------------

class Divider:
    """Divider counter on the clk_ddr root and the two divided clock edges."""

    def __init__(self, count=0):
        self.count = count
        self.closed_until = None
        self.edge = 0
        self.phase_error = False

    def step(self, div_sync):
        before = self.count
        cpu_edge = before in (1, 3)
        io_edge = before == 3
        if self.closed_until is not None:
            if self.edge < self.closed_until:
                cpu_edge = False
                io_edge = False
            else:
                self.closed_until = None
        if div_sync:
            if before != 3:
                # forced into phase: gates stay closed until the next clk_io edge
                self.phase_error = True
                self.closed_until = self.edge + 4
                cpu_edge = False
                io_edge = False
            self.count = 0
        else:
            self.count = (before + 1) % 4
        self.edge += 1
        return cpu_edge, io_edge


# ------------------------------------------------------------------------------
# Port scoreboard
# ------------------------------------------------------------------------------

class Write:
    def __init__(self, port, sequence, location, data, mask, accepted):
        self.port = port
        self.sequence = sequence
        self.location = location
        self.data = data
        self.mask = mask
        self.accepted = accepted
        self.answered = None
        self.uncertain = False


class Request:
    def __init__(self, port, sequence, cmd, location, accepted, data=None, mask=None):
        self.port = port
        self.sequence = sequence
        self.cmd = cmd
        self.location = location
        self.accepted = accepted
        self.data = data
        self.mask = mask
        self.error = cmd == CMD_RESERVED
        self.write = None
        self.ambiguous = False


class ModelError(Exception):
    pass


class Scoreboard:
    """Port-level outcomes: order, data, errors and reset effects."""

    def __init__(self, memory=None):
        self.config = Config()
        self.time = 0
        self.sequence = itertools.count()
        self.outstanding = {"hc": [], "be": []}
        self.writes = []
        self.memory = memory
        self.init_complete = False
        self.in_reset = {"ddr": False, "cpu": False, "io": False}
        self.packet_pending = False
        self.map_change_pending = False
        self.map_uncertain = False

    # every acceptance and response is one step of port time
    def tick(self, cycles=1):
        self.time += cycles

    def _event(self):
        self.time += 1
        return self.time

    # acceptance
    def _ready(self, port):
        domain = "cpu" if port == "hc" else "io"
        if not self.init_complete:
            raise ModelError("%s request accepted before dfi_init_complete" % port)
        if self.in_reset["ddr"] or self.in_reset[domain]:
            raise ModelError("%s request accepted during a reset" % port)
        if port == "hc" and self.packet_pending:
            raise ModelError("HC request accepted while a packet is pending")

    def hc_accept(self, cmd, address=0, data=None, mask=None):
        self._ready("hc")
        location = None
        if cmd in (CMD_READ, CMD_WRITE):
            location = self.config.address_map().decode(address)
        request = Request("hc", next(self.sequence), cmd, location, self._event(), data, mask)
        request.ambiguous = self.map_uncertain
        if cmd == CMD_CONFIG:
            request.index = address & 0x3F
            request.value = (data or 0) & 0xFFFFFFFF
            self.packet_pending = True
            self.map_change_pending = request.index in (19, 20)
        self._register(request)
        return request

    def be_accept(self, write, address=0, data=None, mask=None):
        self._ready("be")
        location = self.config.address_map().decode(address)
        request = Request("be", next(self.sequence), CMD_WRITE if write else CMD_READ,
                          location, self._event(), data, mask)
        # a BE request racing a map change may use either map
        request.ambiguous = self.map_change_pending or self.map_uncertain
        self._register(request)
        return request

    def _register(self, request):
        if request.cmd == CMD_WRITE:
            write = Write(request.port, request.sequence, request.location,
                          request.data, request.mask, request.accepted)
            write.uncertain = request.ambiguous
            request.write = write
            self.writes.append(write)
        self.outstanding[request.port].append(request)

    # responses
    def response(self, port, cmd=None, error=False, data=None):
        """Check one response against the oldest outstanding request of the port."""
        if not self.outstanding[port]:
            raise ModelError("%s response with nothing outstanding" % port)
        request = self.outstanding[port].pop(0)
        self._event()
        if cmd is not None and cmd != request.cmd:
            raise ModelError("%s response for cmd %d, oldest request is cmd %d" % (port, cmd, request.cmd))
        if error != request.error:
            raise ModelError("%s response error flag %d, expected %d" % (port, error, request.error))
        if error:
            return request
        if request.cmd == CMD_WRITE:
            request.write.answered = self.time
        elif request.cmd == CMD_CONFIG:
            self.config.write(request.index, request.value)
            self.packet_pending = False
            self.map_change_pending = False
            if request.index in (19, 20):
                self.map_uncertain = False
        elif request.cmd == CMD_READ and data is not None and not request.ambiguous:
            allowed = self.allowed_data(request)
            for byte, value in enumerate(data):
                if allowed[byte] is not None and value not in allowed[byte]:
                    raise ModelError("%s read of %s byte %d is %#x, allowed %s"
                                     % (port, request.location, byte, value, sorted(allowed[byte])))
        return request

    # data
    def allowed_data(self, read):
        """Values each byte of a read may return; None where anything goes."""
        candidates = [w for w in self.writes if w.location == read.location
                      and w.accepted <= self.time and w.sequence != read.sequence]
        allowed = []
        for byte in range(LINE_BYTES):
            covering = [w for w in candidates if w.mask is None or (w.mask >> byte) & 1]
            possible = [w for w in covering if self._may_land_before(w, read)]
            values = set()
            initial = True
            for write in possible:
                if any(self._supersedes(other, write, read) for other in covering if other is not write):
                    continue
                values.add(write.data[byte])
            if any(self._lands_before(other, read) for other in covering):
                initial = False
            if initial:
                if self.memory is None:
                    allowed.append(None)
                    continue
                values.add(self.memory.get(read.location, bytes(LINE_BYTES))[byte])
            allowed.append(values)
        return allowed

    def _may_land_before(self, write, read):
        if write.port == read.port and write.sequence > read.sequence:
            return False
        return True

    def _lands_before(self, write, read):
        if write.uncertain:
            return False
        if write.port == read.port and write.sequence < read.sequence:
            return True
        return write.answered is not None and write.answered <= read.accepted

    def _ordered(self, first, second):
        if first.port == second.port:
            return first.sequence < second.sequence
        return first.answered is not None and first.answered < second.accepted

    def _supersedes(self, other, write, read):
        return self._lands_before(other, read) and self._ordered(write, other)

    # resets
    def reset(self, domain):
        """Apply the effect of one domain's reset asserted alone."""
        if domain == "cpu":
            self._drop("hc")
        elif domain == "io":
            self._drop("be")
        elif domain == "ddr":
            for port in ("hc", "be"):
                for request in self.outstanding[port]:
                    request.error = True
                    if request.write is not None and request.write.answered is None:
                        request.write.uncertain = True
            self.config = Config()
            self.packet_pending = False
            self.map_change_pending = False
            self.map_uncertain = False
        else:
            raise ValueError(domain)
        self.in_reset[domain] = True

    def _drop(self, port):
        # started bursts may still land, so a dropped write is uncertain
        for request in self.outstanding[port]:
            if request.write is not None and request.write.answered is None:
                request.write.uncertain = True
            if request.cmd == CMD_CONFIG:
                # the packet may have reached the registers before the drop
                self.packet_pending = False
                self.map_change_pending = False
                if request.index in (19, 20):
                    self.map_uncertain = True
        self.outstanding[port] = []

    def release(self, domain):
        self.in_reset[domain] = False


class PassThrough:
    """l3_rsp_out follows l3_rsp_in by two clk_cpu edges and never resets."""

    def __init__(self):
        self.stages = [None, None]

    def clock(self, value):
        out = self.stages[1]
        self.stages = [value, self.stages[0]]
        return out


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def line_of(value):
    return bytes([value]) * LINE_BYTES


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))

    def expect_error(self, name, action):
        try:
            action()
        except ModelError:
            self.passed += 1
            return
        self.failed += 1
        print("FAIL %s (no error raised)" % name)

    def run(self):
        for test in sorted(name for name in dir(self) if name.startswith("test_")):
            try:
                getattr(self, test)()
            except Exception as error:
                self.failed += 1
                print("FAIL %s raised %r" % (test, error))
        print("%d passed, %d failed" % (self.passed, self.failed))
        return self.failed == 0

    # --------------------------------------------------------------------------
    # Registers, map and timing
    # --------------------------------------------------------------------------

    def test_register_widths(self):
        config = Config()
        config.write(26, 0x1FF)
        self.check("hc_step keeps 7 bits", config.hc_step == 0x7F)
        config.write(45, 7)
        self.check("unknown index ignored", config.values == {**Config().values, 26: 0x7F})

    def test_address_map(self):
        default = AddressMap()
        self.check("default map valid", default.valid())
        groups = [default.decode(address)[0] for address in range(16)]
        banks = [default.decode(address)[:2] for address in range(16)]
        self.check("sequential stream covers 16 banks", len(set(banks)) == 16)
        self.check("bank group in bits 1:0", groups[:4] == [0, 1, 2, 3])
        decoded = {default.decode(address) for address in range(1 << 12)}
        self.check("map is a bijection", len(decoded) == 1 << 12)
        self.check("overlapping fields rejected", not AddressMap(0, 1).valid())
        self.check("field beyond bit 26 rejected", not AddressMap(26, 2).valid())

    def test_timing_conversion(self):
        config = Config()
        self.check("tRCD ACT to RD", cycles_between(config.t_rcd, "ACT", "RD") == 11)
        self.check("tRP PRE to ACT", cycles_between(config.t_rp, "PRE", "ACT") == 11)
        self.check("tRTP RD to PRE", cycles_between(config.t_rtp, "RD", "PRE") == 7)

    def test_restart_after_ddr_reset(self):
        # design review L2: precharge-all and one refresh before any other command
        config = Config()
        schedule = restart_schedule(config, release=100)
        self.check("precharge-all after read ignore and tRFC",
                   schedule["precharge_all"] == 100 + 64 + 280, str(schedule))
        self.check("refresh after tRP", schedule["refresh"] == schedule["precharge_all"] + 11)
        self.check("first command after tRFC", schedule["first_command"] == schedule["refresh"] + 280)
        late = restart_schedule(config, release=0, init_complete=50000)
        self.check("waits for dfi_init_complete", late["precharge_all"] == 50000)

    # --------------------------------------------------------------------------
    # Deadlines and patterns
    # --------------------------------------------------------------------------

    def test_deadline_lowering(self):
        # design review O3: a tight request behind a loose one pulls the head forward
        config = Config()
        queue = HcQueue(config)
        first = queue.enqueue(1, CMD_READ, (0, 0, 0, 0), stamp=1000, budget_select=3)
        second = queue.enqueue(2, CMD_READ, (1, 0, 0, 0), stamp=1010, budget_select=0)
        self.check("new entry keeps its own deadline", second.deadline == wrap(1010 + 400))
        self.check("older entry lowered by one step", first.deadline == wrap(1410 - 48), str(first.deadline))
        third = queue.enqueue(3, CMD_READ, (2, 0, 0, 0), stamp=1012, budget_select=0)
        self.check("two positions back lowered by two steps", first.deadline == wrap(1412 - 96))
        self.check("one position back lowered by one step", second.deadline == wrap(1412 - 48))
        self.check("head carries the tightest deadline",
                   all(not earlier(entry.deadline, queue.head_deadline()) for entry in queue.entries))
        loose = queue.enqueue(4, CMD_READ, (3, 0, 0, 0), stamp=1013, budget_select=3)
        self.check("looser request lowers nothing", third.deadline == wrap(1412))

    def test_deadline_wrap(self):
        config = Config()
        queue = HcQueue(config)
        first = queue.enqueue(1, CMD_READ, (0, 0, 0, 0), stamp=0xFF00, budget_select=3)
        queue.enqueue(2, CMD_READ, (1, 0, 0, 0), stamp=0xFF10, budget_select=0)
        self.check("lowering across the wrap", first.deadline == wrap(0xFF10 + 400 - 48))
        self.check("urgent across the wrap", urgent(wrap(0xFFF0 + 300), 0xFFF0, 360))
        self.check("not urgent across the wrap", not urgent(wrap(0xFFF0 + 400), 0xFFF0, 360))

    def test_random_lowering(self):
        config = Config()
        generator = random.Random(5)
        for trial in range(200):
            queue = HcQueue(config)
            stamp = generator.randrange(DEADLINE_MOD)
            for tag in range(generator.randrange(1, HC_DEPTH + 1)):
                stamp = wrap(stamp + generator.randrange(4))
                queue.enqueue(tag, CMD_READ, (tag % 4, 0, 0, 0), stamp, generator.randrange(4))
            entries = queue.entries
            spaced = all(not earlier(wrap(entries[j].deadline - config.hc_step * (j - i)), entries[i].deadline)
                         for i in range(len(entries)) for j in range(i + 1, len(entries)))
            if not spaced:
                break
        self.check("older deadlines at least one step per position ahead", spaced)

    def test_pattern_alternating(self):
        # design review O2: R, W, R, W fills patterns of one direction
        entries = [HcEntry(tag, CMD_READ if tag % 2 == 0 else CMD_WRITE, (tag // 2 % 4, 0, tag, 0), 0)
                   for tag in range(8)]
        self.check("reads of four groups", select_pattern(entries) == [0, 2, 4, 6])
        rest = [entry for entry in entries if entry.tag % 2]
        self.check("then writes of four groups", select_pattern(rest) == [1, 3, 5, 7])

    def test_pattern_same_line(self):
        # never passes an older request to the same line
        entries = [HcEntry(0, CMD_READ, (0, 0, 0, 0), 0),
                   HcEntry(1, CMD_WRITE, (1, 0, 5, 0), 0),
                   HcEntry(2, CMD_READ, (1, 0, 5, 0), 0),
                   HcEntry(3, CMD_READ, (2, 0, 5, 0), 0)]
        self.check("read behind a write to its line waits", select_pattern(entries) == [0, 3])

    def test_pattern_window(self):
        entries = [HcEntry(tag, CMD_READ, (0, 0, tag, 0), 0) for tag in range(8)]
        entries.append(HcEntry(8, CMD_READ, (1, 0, 0, 0), 0))
        self.check("ninth entry is outside the window", select_pattern(entries) == [0])
        entries = [HcEntry(0, CMD_WRITE, (0, 0, 0, 0), 0)]
        entries += [HcEntry(tag, CMD_WRITE, (tag % 2, 0, tag, 0), 0) for tag in range(1, 6)]
        self.check("groups must differ", select_pattern(entries) == [0, 1])

    def test_pattern_stops_at_packet(self):
        entries = [HcEntry(0, CMD_CONFIG, None, 0), HcEntry(1, CMD_READ, (0, 0, 0, 0), 0)]
        self.check("packet at the head starts no pattern", select_pattern(entries) == [])

    def test_credit(self):
        # design review O1: one burst every credit_period, four bursts per 20 cycles
        config = Config()
        credit = Credit(config)
        credit.charge(CREDIT_LIMIT)
        bursts = 0
        for cycle in range(96):
            credit.tick()
            if credit.covers(4):
                credit.charge(4)
                bursts += 4
        self.check("at least 16 bursts in 96 cycles", bursts >= 16, str(bursts))
        for cycle in range(1000):
            credit.tick()
        self.check("credit saturates", credit.bursts == CREDIT_LIMIT)

    # --------------------------------------------------------------------------
    # BE first-ready first-come
    # --------------------------------------------------------------------------

    def test_be_row_hit_first(self):
        entries = [BeEntry(0, False, (0, 0, 7, 0)), BeEntry(1, False, (0, 0, 3, 0))]
        self.check("hit passes an older miss", be_select(entries, {(0, 0): 3}) == ("column", 1))
        self.check("oldest miss precharges", be_select(entries[:1], {(0, 0): 3}) == ("precharge", (0, 0)))
        self.check("closed bank activates", be_select(entries, {}) == ("activate", (0, 0), 7))
        self.check("guard stops new rows", be_select(entries, {}, guard=True) is None)

    def test_be_same_line(self):
        # a line shares its bank and row, so the older request is always first
        entries = [BeEntry(0, True, (1, 2, 4, 9)), BeEntry(1, False, (0, 0, 3, 0)),
                   BeEntry(2, False, (1, 2, 4, 9))]
        order = run_be(entries, {(0, 0): 3})
        self.check("read after write to its line", order.index(0) < order.index(2), str(order))
        self.check("hit first", order[0] == 1)

    def test_be_random_same_line(self):
        generator = random.Random(11)
        ok = True
        for trial in range(300):
            entries = [BeEntry(tag, generator.random() < 0.5,
                               (generator.randrange(2), 0, generator.randrange(2), generator.randrange(2)))
                       for tag in range(6)]
            open_rows = {(0, 0): generator.randrange(2)} if generator.random() < 0.5 else {}
            order = run_be(entries, open_rows)
            for first, second in itertools.combinations(entries, 2):
                if first.location == second.location and order.index(first.tag) > order.index(second.tag):
                    ok = False
        self.check("no BE request passes an older one to its line", ok)

    # --------------------------------------------------------------------------
    # Port outcomes
    # --------------------------------------------------------------------------

    def ready_board(self):
        board = Scoreboard(memory={})
        board.init_complete = True
        return board

    def test_ready_until_init(self):
        # design review L5
        board = Scoreboard()
        self.expect_error("HC before dfi_init_complete", lambda: board.hc_accept(CMD_READ, 0))
        self.expect_error("BE before dfi_init_complete", lambda: board.be_accept(False, 0))

    def test_hc_same_line(self):
        board = self.ready_board()
        board.hc_accept(CMD_WRITE, 5, line_of(0xA1))
        read = board.hc_accept(CMD_READ, 5)
        board.tick(40)
        board.response("hc", CMD_WRITE)
        board.response("hc", CMD_READ, data=line_of(0xA1))
        self.check("read returns the older write", True)
        board.hc_accept(CMD_WRITE, 5, line_of(0xB2))
        board.hc_accept(CMD_READ, 5)
        board.tick(40)
        board.response("hc", CMD_WRITE)
        self.expect_error("stale HC read", lambda: board.response("hc", CMD_READ, data=line_of(0xA1)))

    def test_hc_order(self):
        board = self.ready_board()
        board.hc_accept(CMD_READ, 1)
        board.hc_accept(CMD_WRITE, 2, line_of(3))
        self.expect_error("write answered ahead of an older read", lambda: board.response("hc", CMD_WRITE))

    def test_reserved_command(self):
        board = self.ready_board()
        board.hc_accept(CMD_READ, 1)
        board.hc_accept(CMD_RESERVED, 0)
        board.response("hc", CMD_READ, data=line_of(0))
        board.response("hc", CMD_RESERVED, error=True)
        self.check("reserved command answered in order with error", not board.outstanding["hc"])

    def test_partial_write(self):
        board = self.ready_board()
        board.memory[(0, 0, 0, 0)] = line_of(0x11)
        board.hc_accept(CMD_WRITE, 0, line_of(0x22), mask=0xFF)
        board.hc_accept(CMD_READ, 0)
        board.response("hc", CMD_WRITE)
        expected = bytes([0x22] * 8 + [0x11] * 56)
        board.response("hc", CMD_READ, data=expected)
        self.check("masked bytes keep their data", True)

    def test_be_same_line(self):
        board = self.ready_board()
        board.be_accept(True, 9, line_of(0x5C))
        board.be_accept(False, 9)
        board.tick(60)
        board.response("be", CMD_WRITE)
        board.response("be", CMD_READ, data=line_of(0x5C))
        self.check("BE read returns the older BE write", True)

    def test_free_order_between_classes(self):
        board = self.ready_board()
        board.memory[(1, 0, 0, 0)] = line_of(0x00)
        board.hc_accept(CMD_WRITE, 1, line_of(0x44))
        read = board.be_accept(False, 1)
        allowed = board.allowed_data(read)
        self.check("BE read may see the HC write or not", allowed[0] == {0x00, 0x44}, str(allowed[0]))
        board.tick(30)
        board.response("hc", CMD_WRITE)
        later = board.be_accept(False, 1)
        self.check("after the HC acknowledge only the new data", board.allowed_data(later)[0] == {0x44})

    def test_packet_then_request(self):
        # design review O4: no request is stamped under stale settings
        board = self.ready_board()
        board.hc_accept(CMD_READ, 3)
        board.hc_accept(CMD_CONFIG, 21, 200)
        self.expect_error("request while the packet is pending", lambda: board.hc_accept(CMD_READ, 4))
        board.response("hc", CMD_READ, data=line_of(0))
        board.response("hc", CMD_CONFIG)
        self.check("budget0 after the packet", board.config.budget(0) == 200)
        board.hc_accept(CMD_READ, 4)
        self.check("request accepted after the packet", len(board.outstanding["hc"]) == 1)

    def test_map_change(self):
        board = self.ready_board()
        board.hc_accept(CMD_WRITE, 1, line_of(0x77))
        board.response("hc", CMD_WRITE)
        board.hc_accept(CMD_CONFIG, 19, 4)
        board.response("hc", CMD_CONFIG)
        read = board.hc_accept(CMD_READ, 1)
        self.check("same address, new location", read.location != (1, 0, 0, 0))
        race = board.be_accept(False, 2)
        self.check("BE request after the packet is not ambiguous", not race.ambiguous)
        board.hc_accept(CMD_CONFIG, 19, 0)
        racing = board.be_accept(False, 2)
        self.check("BE request racing a map change is ambiguous", racing.ambiguous)

    def test_cpu_reset_alone(self):
        # design review L3: dropped entries give no response, BE goes on
        board = self.ready_board()
        board.hc_accept(CMD_READ, 1)
        board.hc_accept(CMD_WRITE, 2, line_of(9))
        be_read = board.be_accept(False, 3)
        board.hc_accept(CMD_CONFIG, 22, 1500)
        before = dict(board.config.values)
        board.reset("cpu")
        self.expect_error("HC accepted in cpu reset", lambda: board.hc_accept(CMD_READ, 1))
        board.release("cpu")
        self.check("configuration kept", board.config.values == before)
        first = board.hc_accept(CMD_READ, 2)
        allowed = board.allowed_data(first)
        self.check("dropped write may or may not land", allowed[0] is None or 9 in allowed[0])
        board.response("hc", CMD_READ, data=line_of(9))
        board.response("be", CMD_READ, data=line_of(0))
        self.check("first HC response belongs to the first request after release",
                   not board.outstanding["hc"])

    def test_io_reset_alone(self):
        board = self.ready_board()
        board.be_accept(True, 4, line_of(1))
        board.be_accept(False, 4)
        hc_read = board.hc_accept(CMD_READ, 4)
        board.reset("io")
        board.release("io")
        self.check("BE outstanding dropped", not board.outstanding["be"])
        board.response("hc", CMD_READ, data=line_of(0))
        board.be_accept(False, 5)
        board.response("be", CMD_READ, data=line_of(0))
        self.check("BE port works in the first cycle after release", True)

    def test_ddr_reset_alone(self):
        board = self.ready_board()
        board.hc_accept(CMD_READ, 1)
        board.hc_accept(CMD_WRITE, 1, line_of(5))
        board.be_accept(True, 2, line_of(6))
        board.hc_accept(CMD_CONFIG, 26, 20)
        board.reset("ddr")
        self.expect_error("BE accepted in ddr reset", lambda: board.be_accept(False, 2))
        board.release("ddr")
        self.check("registers back to defaults", board.config.hc_step == 48)
        board.response("hc", CMD_READ, error=True)
        board.response("hc", CMD_WRITE, error=True)
        board.response("hc", CMD_CONFIG, error=True)
        self.check("packet answered with error, not applied", board.config.hc_step == 48)
        board.response("be", CMD_WRITE, error=True)
        board.hc_accept(CMD_READ, 7)
        self.expect_error("error flag on a request after release",
                          lambda: board.response("hc", CMD_READ, error=True))

    def test_ddr_reset_then_new_read(self):
        # error responses free no line, so a new read keeps its data
        board = self.ready_board()
        board.be_accept(False, 3)
        board.reset("ddr")
        board.release("ddr")
        board.be_accept(True, 3, line_of(0x3C))
        board.be_accept(False, 3)
        board.response("be", CMD_READ, error=True)
        board.response("be", CMD_WRITE)
        board.response("be", CMD_READ, data=line_of(0x3C))
        self.check("new read after error response", True)

    def test_be_write_split_by_ddr_reset(self):
        # the second beat after release is answered with error and writes nothing
        board = self.ready_board()
        board.memory[(2, 0, 0, 0)] = line_of(0x10)
        board.be_accept(True, 2, line_of(0x20))
        board.reset("ddr")
        board.release("ddr")
        board.response("be", CMD_WRITE, error=True)
        read = board.be_accept(False, 2)
        self.check("outstanding write at a ddr reset may have landed or not", board.allowed_data(read)[0] == {0x10, 0x20})

    def test_line_reuse(self):
        # a reused line answers with its new owner's data only
        board = self.ready_board()
        board.memory[(0, 0, 0, 0)] = line_of(0x61)
        board.memory[(1, 0, 0, 0)] = line_of(0x62)
        board.be_accept(False, 0)
        board.response("be", CMD_READ, data=line_of(0x61))
        board.be_accept(False, 1)
        self.expect_error("old owner's data on a reused line",
                          lambda: board.response("be", CMD_READ, data=line_of(0x61)))

    def test_packet_across_cpu_reset(self):
        # a packet answered before a cpu reset stays in effect, the next one counts anew
        board = self.ready_board()
        board.hc_accept(CMD_CONFIG, 21, 300)
        board.response("hc", CMD_CONFIG)
        board.reset("cpu")
        board.release("cpu")
        board.hc_accept(CMD_CONFIG, 21, 250)
        self.expect_error("request before the second packet is answered",
                          lambda: board.hc_accept(CMD_READ, 1))
        board.response("hc", CMD_CONFIG)
        self.check("second packet in effect", board.config.budget(0) == 250)

    def test_passthrough(self):
        # design review L4: two stages with no reset
        stages = PassThrough()
        outputs = [stages.clock(word) for word in range(6)]
        self.check("two-cycle latency", outputs[2:] == [0, 1, 2, 3])

    def test_divider(self):
        # design review L1: a divided period never shortens and the phase follows div_sync
        generator = random.Random(3)
        ok = True
        for trial in range(200):
            divider = Divider(count=generator.randrange(4))
            last_cpu = last_io = None
            for edge in range(200):
                cpu, io = divider.step(generator.random() < 0.05)
                if cpu:
                    ok &= last_cpu is None or edge - last_cpu >= 2
                    last_cpu = edge
                if io:
                    ok &= last_io is None or edge - last_io >= 4
                    last_io = edge
        self.check("periods at least 2 and 4 clk_ddr cycles", ok)
        divider = Divider(count=1)
        divider.step(True)
        self.check("out-of-phase pulse sets the status bit", divider.phase_error)
        edges = [divider.step(False) for _ in range(8)]
        self.check("gates closed until the new clk_io edge", not any(any(e) for e in edges[:3]))
        self.check("then both rise together", edges[3] == (True, True))


def main():
    parser = argparse.ArgumentParser(description="Skylark-DMC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if SelfTest().run() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
