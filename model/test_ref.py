#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmc_ref as ref

tests = []


def test(function):
    tests.append(function)
    return function


@test
def address_map_reset_values():
    assert [ref.decode(line)["channel"] for line in range(8)] == [0, 1, 2, 3, 0, 1, 2, 3]
    first = ref.decode(0)
    last_in_row = ref.decode(4 * 127)
    next_row = ref.decode(4 * 128)
    assert (first["bank"], first["row"], first["column"]) == (0, 0, 0)
    assert (last_in_row["bank"], last_in_row["row"], last_in_row["column"]) == (0, 0, 127)
    assert (next_row["bank"], next_row["column"]) == (1, 0)
    assert ref.decode(4 * 127)["phy_addr"] == 127 << 2


@test
def address_map_round_trip():
    for ch_shift in (0, 5, 23):
        for bank_shift in (0, 7, 21):
            for line in (0, 1, 0x155_5555, 0x1FF_FFFF, 0x0AB_CDEF):
                fields = ref.decode(line, ch_shift, bank_shift)
                back = ref.encode(fields["channel"], fields["bank"], fields["row"],
                                  fields["column"], ch_shift, bank_shift)
                assert back == line, (line, ch_shift, bank_shift)
                assert fields["row"] < 1 << 14 and fields["local"] < 1 << 23


@test
def credits_follow_ready():
    credits = ref.HostCredits()
    credits.ready_rises()
    for _ in range(ref.CREDITS):
        credits.present()
    try:
        credits.present()
        raise AssertionError("fifth request accepted")
    except ref.CreditError:
        pass
    credits.credit_pulse()
    credits.ready_falls()
    try:
        credits.credit_pulse()
        raise AssertionError("credit pulse accepted while ready is low")
    except ref.CreditError:
        pass
    credits.ready_rises()
    assert credits.held == ref.CREDITS


@test
def same_port_order():
    memory = ref.LineMemory()
    memory.write(0, 5, (1, 1, 1, 1), cycle=10)
    memory.write(0, 5, (2, 2, 2, 2), cycle=11)
    read = memory.read(0, 5, cycle=12)
    assert memory.candidates(read, first_beat_cycle=40) == {(2, 2, 2, 2)}
    assert not memory.check(read, (1, 1, 1, 1), 40)
    assert not memory.check(read, (2, 2, 1, 1), 40)


@test
def cross_port_candidates():
    memory = ref.LineMemory()
    first = memory.write(1, 9, (7, 7, 7, 7), cycle=10)
    memory.write(0, 9, (3, 3, 3, 3), cycle=11)
    read = memory.read(0, 9, cycle=12)
    assert memory.candidates(read, 40) == {(3, 3, 3, 3), (7, 7, 7, 7)}

    # port 1's write was granted before port 0 wrote, so port 0's write wins
    memory.credit_returned(first, 10)
    assert memory.candidates(read, 40) == {(3, 3, 3, 3)}

    # a write presented after the first response beat cannot be seen
    memory.write(2, 9, (5, 5, 5, 5), cycle=41)
    assert memory.candidates(read, 40) == {(3, 3, 3, 3)}


@test
def earlier_contents_until_a_write_is_known():
    memory = ref.LineMemory(initial={4: (9, 9, 9, 9)})
    other = memory.write(1, 4, (1, 1, 1, 1), cycle=5)
    read = memory.read(0, 4, cycle=6)
    assert memory.candidates(read, 30) == {(9, 9, 9, 9), (1, 1, 1, 1)}
    memory.credit_returned(other, 5)
    assert memory.candidates(read, 30) == {(1, 1, 1, 1)}


@test
def reset_values_are_valid():
    p = ref.reset_parameters()
    assert ref.parameter_errors(p) == []
    assert p["tRCD"] == 4 and p["tRFC"] == 28 and p["tREFI"] == 828
    bad = dict(p, tCCD=3, tRC=12)
    assert ref.parameter_errors(bad) == ["tCCD below the burst of four", "tRC below tRAS + tRP"]


@test
def clean_row_hit_trace():
    p = ref.reset_parameters()
    trace = [(0, "ACT", 0, 5), (4, "RD", 0, 0), (8, "RD", 0, 4), (12, "RD", 0, 8),
             (3, "ACT", 1, 7), (19, "WR", 1, 0), (23, "PRE", 0, 0), (27, "PRE", 1, 0),
             (31, "REF", None, None)]
    assert ref.check_trace(trace, p) == []


@test
def trcd_violation_is_reported():
    p = ref.reset_parameters()
    trace = [(0, "ACT", 0, 5), (3, "RD", 0, 0)]
    violations = ref.check_trace(trace, p)
    assert [v[1] for v in violations] == ["tRCD"], violations


@test
def every_parameter_is_checked():
    p = ref.reset_parameters()
    cases = {
        "tRP": [(0, "ACT", 0, 1), (10, "PRE", 0, 0), (13, "ACT", 0, 1)],
        "tRAS": [(0, "ACT", 0, 1), (8, "PRE", 0, 0)],
        "tWR": [(0, "ACT", 0, 1), (4, "WR", 0, 0), (11, "PRE", 0, 0)],
        "tRTP": [(0, "ACT", 0, 1), (8, "RD", 0, 0), (9, "PRE", 0, 0)],
        "tRRD": [(0, "ACT", 0, 1), (2, "ACT", 1, 1)],
        "tWTR": [(0, "ACT", 0, 1), (4, "WR", 0, 0), (11, "RD", 0, 4)],
        "tRTW": [(0, "ACT", 0, 1), (4, "RD", 0, 0), (10, "WR", 0, 4)],
        "tCCD": [(0, "ACT", 0, 1), (4, "RD", 0, 0), (7, "RD", 0, 4)],
        "tRFC": [(0, "REF", None, None), (27, "REF", None, None)],
        "tXP": [(0, "CKE", None, None), (2, "PREA", None, 1024)],
        "tMRD": [(0, "MRS", 0, 0x32), (1, "REF", None, None)],
    }
    for name, trace in cases.items():
        found = {v[1] for v in ref.check_trace(trace, p)}
        assert found == {name}, (name, found)

    # tRC only binds when it is above tRAS + tRP
    trace = [(0, "ACT", 0, 1), (9, "PRE", 0, 0), (13, "ACT", 0, 2)]
    assert {v[1] for v in ref.check_trace(trace, dict(p, tRC=15))} == {"tRC"}

    late = [(0, "REF", None, None), (828 * 11, "REF", None, None)]
    assert "tREFI" in {v[1] for v in ref.check_trace(late, p, refresh_from=0)}
    assert ref.check_trace([(5, "ACT", 0, 1)], p, startup=True)[0][1] == "tINIT"


@test
def startup_and_recovery_sequences_meet_timing():
    p = ref.reset_parameters()
    sequence, ready = ref.startup_sequence(p)
    assert [entry[1] for entry in sequence] == ["CKE", "PREA", "REF", "REF", "MRS"]
    assert ref.check_trace(sequence, p, startup=True) == []
    assert ready == 42500 + 3 + 4 + 28 + 28 + 2

    assert ref.recovery_wait(p) == 28
    sequence, ready = ref.recovery_sequence(p)
    assert [entry[1] for entry in sequence].count("REF") == 8
    assert ref.check_trace(sequence, p) == []
    assert ready == 28 + 3 + 4 + 8 * 28


@test
def request_latency_by_phase():
    table = ref.request_first_command_edges()
    assert {phase: expected for phase, (expected, _) in table.items()} == {0: 10, 1: 13, 2: 12, 3: 11}
    assert {phase: latest for phase, (_, latest) in table.items()} == {0: 14, 1: 13, 2: 12, 3: 11}
    assert ref.first_command_edge(6, 0) == 10 and ref.first_pick_edge(7, 1) == 10


@test
def row_hit_throughput():
    p = ref.reset_parameters()
    assert ref.row_hit_lines_per_core_cycle(p) == 0.25
    assert ref.row_hit_lines_per_core_cycle(dict(p, tCCD=5)) == 4 / 20


def main():
    passed = failed = 0
    for function in tests:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
