from dataclasses import dataclass

CHANNELS = 4
CREDITS = 4
BEATS = 4
CORE_CYCLES_PER_DRAM_CLOCK = 4
MAX_OWED_REFRESH = 8
RECOVERY_REFRESHES = 8


# address map

def decode(line, ch_shift=0, bank_shift=7):
    """Split a 25-bit line address into channel, local address, bank, row and column."""
    if not 0 <= line < 1 << 25:
        raise ValueError("line address out of range")
    if not 0 <= ch_shift <= 23 or not 0 <= bank_shift <= 21:
        raise ValueError("shift out of range")

    channel = (line >> ch_shift) & 3
    local = ((line >> (ch_shift + 2)) << ch_shift) | (line & ((1 << ch_shift) - 1))
    bank = (local >> bank_shift) & 3
    rest = ((local >> (bank_shift + 2)) << bank_shift) | (local & ((1 << bank_shift) - 1))
    return {
        "channel": channel,
        "local": local,
        "bank": bank,
        "row": rest >> 7,
        "column": rest & 0x7F,
        "phy_addr": (rest & 0x7F) << 2,
    }


def encode(channel, bank, row, column, ch_shift=0, bank_shift=7):
    """Inverse of decode."""
    rest = (row << 7) | column
    local = ((rest >> bank_shift) << (bank_shift + 2)) | (bank << bank_shift) \
        | (rest & ((1 << bank_shift) - 1))
    return ((local >> ch_shift) << (ch_shift + 2)) | (channel << ch_shift) \
        | (local & ((1 << ch_shift) - 1))


# credits of one host port

class CreditError(Exception):
    pass


class HostCredits:
    """Credits held by the host on one port."""

    def __init__(self, count=CREDITS):
        self.count = count
        self.held = 0
        self.ready = False

    def ready_rises(self):
        self.ready = True
        self.held = self.count

    def ready_falls(self):
        self.ready = False
        self.held = 0

    def present(self):
        if not self.ready:
            raise CreditError("request presented while ready is low")
        if self.held == 0:
            raise CreditError("request presented without a credit")
        self.held -= 1

    def credit_pulse(self):
        if not self.ready:
            raise CreditError("credit pulse while ready is low")
        if self.held == self.count:
            raise CreditError("credit pulse beyond the credit count")
        self.held += 1


# data semantics

@dataclass
class Write:
    port: int
    line: int
    data: tuple
    presented: int
    credit_returned: float = float("inf")
    order: int = 0


@dataclass
class Read:
    port: int
    line: int
    presented: int


class LineMemory:
    """Candidate data of each read, from what the host ports can see.

    A write is known to precede a later event when its credit came back
    before that event was presented: its request has been granted then.
    """

    def __init__(self, initial=None):
        self.initial = initial or {}
        self.writes = []

    def write(self, port, line, data, cycle):
        if len(data) != BEATS:
            raise ValueError("a write carries exactly four beats")
        record = Write(port, line, tuple(data), cycle, order=len(self.writes))
        self.writes.append(record)
        return record

    def credit_returned(self, record, cycle):
        record.credit_returned = cycle

    def read(self, port, line, cycle):
        return Read(port, line, cycle)

    def _before(self, first, second):
        if first.port == second.port:
            return first.order < second.order
        return first.credit_returned < second.presented

    def _before_read(self, write, read):
        if write.port == read.port:
            return write.presented < read.presented
        return write.credit_returned < read.presented

    def candidates(self, read, first_beat_cycle):
        """Every line that the read may return, as tuples of four beats."""
        writes = [w for w in self.writes
                  if w.line == read.line and w.presented < first_beat_cycle
                  and (w.port != read.port or w.presented < read.presented)]
        result = set()
        for write in writes:
            hidden = any(other is not write and self._before(write, other)
                         and self._before_read(other, read) for other in writes)
            if not hidden:
                result.add(write.data)
        if not any(self._before_read(w, read) for w in writes):
            result.add(self.initial.get(read.line, (0,) * BEATS))
        return result

    def check(self, read, beats, first_beat_cycle):
        return tuple(beats) in self.candidates(read, first_beat_cycle)


# timing parameters in DRAM clocks

TIMING = {
    "RL": ("RD and its first beat", "channel", 3),
    "WL": ("WR and its first beat", "channel", 1),
    "tRCD": ("ACT and RD or WR, same bank", "bank", 4),
    "tRP": ("PRE and ACT or REF, same bank", "bank", 4),
    "tRAS": ("ACT and PRE, same bank", "bank", 9),
    "tRC": ("ACT and ACT, same bank", "bank", 13),
    "tWR": ("last write beat and PRE, same bank", "bank", 4),
    "tRTP": ("RD and PRE, same bank", "bank", 2),
    "tRRD": ("ACT and ACT, different banks", "channel", 3),
    "tWTR": ("last write beat and RD", "channel", 4),
    "tRTW": ("RD and WR", "channel", 7),
    "tCCD": ("RD or WR and the next RD or WR", "channel", 4),
    "tRFC": ("REF and ACT or REF", "channel", 28),
    "tREFI": ("average interval between REF", "channel", 828),
    "tXP": ("cke high and the next command", "channel", 3),
    "tMRD": ("MRS and the next command", "channel", 2),
    "tINIT": ("end of start-up reset and the first command", "channel", 42500),
}


def reset_parameters():
    return {name: entry[2] for name, entry in TIMING.items()}


def parameter_errors(p):
    errors = []
    if p["tCCD"] < BEATS:
        errors.append("tCCD below the burst of four")
    if p["tRC"] < p["tRAS"] + p["tRP"]:
        errors.append("tRC below tRAS + tRP")
    if p["tRTW"] < p["RL"] + BEATS - p["WL"]:
        errors.append("tRTW below RL + 4 - WL")
    return errors


COMMANDS = {"ACT", "RD", "WR", "PRE", "PREA", "REF", "MRS", "CKE"}


def check_trace(trace, p, startup=False, refresh_from=None, end=None):
    """Report every timing violation in one channel's commands.

    trace holds (dram_clock, command, bank, addr) in any order. CKE stands
    for cke taken high. With startup the trace starts at the end of the
    start-up reset, so tINIT applies to its first command. refresh_from is
    the DRAM clock from which refresh is owed every tREFI, and end the last
    DRAM clock that the trace covers.
    """
    violations = []
    last_act = {}
    last_pre = {}
    last_rd = {}
    last_wr_end = {}
    open_row = {}
    any_rd = any_wr_end = any_column = any_ref = any_mrs = any_cke = None
    refreshes = 0
    previous_clock = None

    def owed_check(clock):
        if refresh_from is not None and clock >= refresh_from:
            owed = (clock - refresh_from) // p["tREFI"] - refreshes
            if owed > MAX_OWED_REFRESH:
                violations.append((clock, "tREFI", "%d refreshes owed" % owed))

    def gap(name, first, clock, what):
        if first is not None and clock - first < p[name]:
            violations.append((clock, name, "%s %d clocks after, needs %d"
                               % (what, clock - first, p[name])))

    for clock, command, bank, addr in sorted(trace, key=lambda entry: entry[0]):
        if command not in COMMANDS:
            violations.append((clock, "command", "unknown command %s" % command))
            continue
        if clock == previous_clock:
            violations.append((clock, "command", "two commands in one DRAM clock"))
        previous_clock = clock

        if startup and clock < p["tINIT"]:
            violations.append((clock, "tINIT", "command %d clocks after reset" % clock))
        if command != "CKE":
            gap("tXP", any_cke, clock, command + " after cke high")
            gap("tMRD", any_mrs, clock, command + " after MRS")

        if command == "ACT":
            if bank in open_row:
                violations.append((clock, "state", "ACT to open bank %d" % bank))
            gap("tRP", last_pre.get(bank), clock, "ACT after PRE")
            gap("tRC", last_act.get(bank), clock, "ACT after ACT, same bank")
            other = [t for b, t in last_act.items() if b != bank]
            gap("tRRD", max(other) if other else None, clock, "ACT after ACT, other bank")
            gap("tRFC", any_ref, clock, "ACT after REF")
            last_act[bank] = clock
            open_row[bank] = addr

        elif command in ("RD", "WR"):
            if bank not in open_row:
                violations.append((clock, "state", "%s to closed bank %d" % (command, bank)))
            gap("tRCD", last_act.get(bank), clock, command + " after ACT")
            gap("tCCD", any_column, clock, command + " after column command")
            if command == "RD":
                gap("tWTR", any_wr_end, clock, "RD after last write beat")
                last_rd[bank] = clock
                any_rd = clock
            else:
                gap("tRTW", any_rd, clock, "WR after RD")
                end = clock + p["WL"] + BEATS - 1
                last_wr_end[bank] = end
                any_wr_end = end
            any_column = clock

        elif command in ("PRE", "PREA"):
            banks = sorted(open_row) if command == "PREA" else [bank]
            for b in banks:
                gap("tRAS", last_act.get(b), clock, "PRE after ACT")
                gap("tRTP", last_rd.get(b), clock, "PRE after RD")
                gap("tWR", last_wr_end.get(b), clock, "PRE after last write beat")
                open_row.pop(b, None)
                last_pre[b] = clock

        elif command == "REF":
            if open_row:
                violations.append((clock, "state", "REF with a bank open"))
            for b, t in last_pre.items():
                gap("tRP", t, clock, "REF after PRE of bank %d" % b)
            gap("tRFC", any_ref, clock, "REF after REF")
            any_ref = clock
            refreshes += 1

        elif command == "MRS":
            any_mrs = clock

        elif command == "CKE":
            any_cke = clock

        owed_check(clock)

    if end is not None:
        owed_check(end)
    return violations


# start-up and recovery

def startup_sequence(p, mode_value=0x0032):
    """Commands of the start-up sequence from the end of start-up reset."""
    clock = p["tINIT"]
    sequence = [(clock, "CKE", None, None)]
    clock += p["tXP"]
    sequence.append((clock, "PREA", None, 1 << 10))
    clock += p["tRP"]
    for _ in range(2):
        sequence.append((clock, "REF", None, None))
        clock += p["tRFC"]
    sequence.append((clock, "MRS", mode_value >> 14, mode_value & 0x3FFF))
    return sequence, clock + p["tMRD"]


def recovery_wait(p):
    return max(p["tRFC"], p["tRAS"], p["WL"] + BEATS + p["tWR"], p["RL"] + BEATS)


def recovery_sequence(p):
    """Commands of the recovery after a core reset alone, from its release."""
    clock = recovery_wait(p)
    sequence = [(clock, "CKE", None, None)]
    clock += p["tXP"]
    sequence.append((clock, "PREA", None, 1 << 10))
    clock += p["tRP"]
    for _ in range(RECOVERY_REFRESHES):
        sequence.append((clock, "REF", None, None))
        clock += p["tRFC"]
    return sequence, clock


# latency, in core_clk edges

REQUEST_ENTRY_EDGE = 6
REQUEST_BOUND = 6
RESPONSE_HOST_EDGE = 7
RESPONSE_BOUND = 8


def first_pick_edge(entry_edge, phase_after_entry):
    """First edge P >= entry_edge after which phy_phase reads 0."""
    return entry_edge + (CORE_CYCLES_PER_DRAM_CLOCK - phase_after_entry) % CORE_CYCLES_PER_DRAM_CLOCK


def first_command_edge(entry_edge, phase_after_entry):
    """Edge from which the entry's first command is on the PHY outputs."""
    return first_pick_edge(entry_edge, phase_after_entry) + CORE_CYCLES_PER_DRAM_CLOCK


def request_first_command_edges():
    """Expected and latest allowed first-command edge for each phase after edge 6.

    Edge 1 registers the host request. The latest edge is for an entry
    written at the bound, one cycle later, which shifts the phase by one.
    """
    table = {}
    for phase in range(CORE_CYCLES_PER_DRAM_CLOCK):
        expected = first_command_edge(REQUEST_ENTRY_EDGE, phase)
        bound_edge = 1 + REQUEST_BOUND
        latest = first_command_edge(bound_edge, (phase + bound_edge - REQUEST_ENTRY_EDGE) % 4)
        table[phase] = (expected, latest)
    return table


# throughput

def row_hit_lines_per_core_cycle(p, channels=CHANNELS):
    """Lines moved per core cycle on a row-hit stream spread over the channels."""
    per_channel = 1 / (max(p["tCCD"], BEATS) * CORE_CYCLES_PER_DRAM_CLOCK)
    return channels * per_channel
