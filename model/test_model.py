import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ers_model as model  # noqa: E402
from ers_model import COUNTERS, Cell, Entry, Slice, Timebase, Timing  # noqa: E402


def counts(slice_model):
    totals = {}
    for _, quantity, amount, _ in slice_model.attribution.charges:
        totals[quantity] = totals.get(quantity, 0) + amount
    return {name: totals.get(number, 0) for name, number in COUNTERS.items()}


def cell(tag, conn, seq, timestamp, t_end, link=0):
    item = Cell(copy_id=tag, tag=tag, link=link, conn=conn, seq=seq, timestamp=timestamp, start_cycle=0)
    item.t_end = t_end
    return item


def slice_with(entry, conn=5, start=1000):
    slice_model = Slice(Timebase(start), Timing(mode="low"))
    slice_model.configure(conn, entry)
    return slice_model


def test_crc_matches_the_interface_example():
    word = model.header_word(5, 700, 1000)
    assert word >> 64 == 0x0140AF0000FA0000
    assert word & ((1 << 64) - 1) == 0x000000000000A4C8
    assert model.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_entry_fields_round_trip():
    entry = Entry(1, 0x300, 6, 0xBEEF, 4095)
    assert Entry.decode(entry.encode()) == entry
    assert entry.slot(0xBEEF) == 0x300 + (0xBEEF % 64)


def test_table_write_rule():
    live = Entry(1, 64, 4, 10, 300)
    assert model.table_write_allowed(live, Entry(0, 64, 4, 10, 300), window_empty=False)
    assert not model.table_write_allowed(live, Entry(1, 64, 4, 10, 800), window_empty=True)
    idle = Entry(0, 64, 4, 10, 300)
    assert model.table_write_allowed(idle, Entry(1, 128, 5, 0, 100), window_empty=True)
    assert not model.table_write_allowed(idle, Entry(1, 128, 5, 0, 100), window_empty=False)


def test_a_live_write_takes_only_the_enable_bit():
    live = Entry(1, 64, 4, 10, 300)
    assert model.table_write_result(live, Entry(0, 64, 4, 5000, 300), window_empty=False) == Entry(0, 64, 4, 10, 300)
    held = Entry(0, 64, 4, 10, 300)
    assert model.table_write_result(held, Entry(1, 64, 4, 77, 300), window_empty=False) == Entry(1, 64, 4, 10, 300)
    assert model.table_write_result(held, Entry(0, 64, 5, 10, 300), window_empty=False) is None


def test_an_enable_keeps_the_expected_number_of_an_empty_connection():
    idle = Entry(0, 64, 4, 11, 300)
    assert model.table_write_result(idle, Entry(1, 64, 4, 10, 300), window_empty=True) == Entry(1, 64, 4, 11, 300)
    assert model.table_write_result(idle, Entry(0, 64, 4, 10, 301), window_empty=True) == Entry(0, 64, 4, 10, 301)
    assert model.table_write_result(idle, Entry(1, 64, 4, 10, 400), window_empty=True) == Entry(1, 64, 4, 10, 400)


def test_in_order_cells_leave_at_their_due_time():
    slice_model = slice_with(Entry(1, 0, 4, 0, 200))
    for seq in range(4):
        slice_model.add_cell(cell(seq + 1, 5, seq, 1000 + 10 * seq, 20.0 + seq))
    slice_model.run(1000.0)
    assert [release.cell.seq for release in slice_model.releases] == [0, 1, 2, 3]
    for release in slice_model.releases:
        assert slice_model.T(release.t_decision) - release.due < 2
    assert counts(slice_model)["late_release"] == 0


def test_a_cell_that_arrives_after_its_due_time_leaves_after_it_and_late():
    slice_model = slice_with(Entry(1, 0, 4, 0, 200))
    slice_model.add_cell(cell(1, 5, 0, 900, 300.0))
    slice_model.run(1000.0)
    assert len(slice_model.releases) == 1
    release = slice_model.releases[0]
    assert release.t_decision > 300.0
    assert release.late
    assert counts(slice_model)["late_release"] == 1


def test_duplicate_copy_is_dropped():
    slice_model = slice_with(Entry(1, 0, 4, 0, 200))
    slice_model.add_cell(cell(1, 5, 0, 1000, 20.0, link=0))
    slice_model.add_cell(cell(1, 5, 0, 1000, 25.0, link=1))
    slice_model.run(1000.0)
    assert len(slice_model.releases) == 1
    assert counts(slice_model)["drop_duplicate"] == 1


def test_missing_number_is_skipped_and_a_late_copy_dropped():
    slice_model = slice_with(Entry(1, 0, 4, 0, 100))
    slice_model.add_cell(cell(1, 5, 1, 1001, 10.0))
    slice_model.add_cell(cell(2, 5, 0, 1000, 300.0))
    slice_model.run(1000.0)
    assert [release.cell.seq for release in slice_model.releases] == [1]
    result = counts(slice_model)
    assert result["missing"] == 1
    assert result["drop_late"] == 1


def test_beyond_window_restarts_only_an_empty_window():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 0, 1000, 10.0))
    slice_model.add_cell(cell(2, 5, 20, 1010, 20.0))
    slice_model.add_cell(cell(3, 5, 30, 1600, 700.0))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [0, 30]
    result = counts(slice_model)
    assert result["drop_beyond"] == 1
    assert result["restart"] == 1
    assert result["missing"] == 29


def test_the_window_test_misses_a_release_of_its_own_slot():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    entry = slice_model.table[5]
    slice_model.slots[3] = (model.HELD, None)
    slice_model.attribution.now = 100.0
    slice_model.free_slot(3)
    slot_ns = slice_model.timing.slot_ns
    assert not slice_model.window_empty(entry, 100.0)
    assert not slice_model.window_empty(entry, 100.0 + slot_ns / 2)
    assert slice_model.window_empty(entry, 100.0 + slot_ns)
    assert slice_model.window_empty(entry)


def test_a_query_in_the_slot_of_the_last_release_drops_and_the_next_cell_restarts():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 0, 1000, 10.0))
    slice_model.add_cell(cell(2, 5, 29, 1100, 300.0))
    slice_model.add_cell(cell(3, 5, 30, 1200, 500.0))
    slice_model.meets_release = {2}
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [0, 30]
    assert slice_model.fates[("cell", 2)] == "drop_beyond"
    result = counts(slice_model)
    assert result["drop_beyond"] == 1
    assert result["restart"] == 1
    assert result["missing"] == 29


def test_long_loss_restarts_only_while_ahead_of_the_timebase():
    slice_model = slice_with(Entry(1, 0, 3, 100, 300))
    slice_model.add_cell(cell(1, 5, 100 + 40000, 1100, 50.0))
    slice_model.add_cell(cell(2, 5, 100 + 40000 - 5, 900, 400.0))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [40100]
    result = counts(slice_model)
    assert result["restart"] == 1
    assert result["missing"] == 0
    assert result["drop_late"] == 1


def test_beyond_window_restart_needs_a_due_time_ahead():
    slice_model = slice_with(Entry(1, 0, 3, 100, 300))
    slice_model.add_cell(cell(1, 5, 100 + 40000, 1100, 50.0))
    slice_model.add_cell(cell(2, 5, 99, 700, 900.0))
    slice_model.add_cell(cell(3, 5, 99, 1800, 1000.0, link=1))
    slice_model.run(3000.0)
    assert [release.cell.seq for release in slice_model.releases] == [40100, 99]
    result = counts(slice_model)
    assert result["restart"] == 2
    assert result["drop_beyond"] == 1


def test_a_size_code_above_8_is_a_window_of_256():
    slice_model = slice_with(Entry(1, 768, 12, 0, 400))
    slice_model.add_cell(cell(1, 5, 0, 1000, 10.0))
    slice_model.add_cell(cell(2, 5, 257, 1600, 700.0))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [0, 257]
    result = counts(slice_model)
    assert result["restart"] == 1
    assert result["missing"] == 256


def test_early_limit_follows_the_coarse_bin():
    # T[7:0] = 0 accepts a lead of 8,191 ns, T[7:0] = 255 only 7,936 ns; classification is 3 ns after the cell
    latency = int(Timing().classify_ns[0])
    for now, lead, dropped in ((0x10000, 8191, 0), (0x10000, 8192, 1), (0x100FF, 7936, 0), (0x100FF, 7937, 1)):
        slice_model = slice_with(Entry(1, 0, 4, 0, 4095), start=now - latency)
        slice_model.add_cell(cell(1, 5, 0, now + lead - 4095, 0.0))
        slice_model.run(20000.0)
        assert counts(slice_model)["drop_early"] == dropped


def test_burst_leaves_one_per_slot():
    slice_model = Slice(Timebase(1000), Timing(mode="low"))
    for conn in range(64):
        slice_model.configure(conn, Entry(1, 8 * conn, 3, 0, 300))
        slice_model.add_cell(cell(conn + 1, conn, 0, 1000, 10.0 + conn))
    slice_model.run(2000.0)
    times = sorted(release.t_decision for release in slice_model.releases)
    assert len(times) == 64
    span = times[-1] - times[0]
    assert abs(span - 63 * slice_model.timing.slot_ns) < 1e-6


def test_the_rescue_takes_each_of_equal_due_times_by_its_rank():
    rescued = set()
    for rank in range(3):
        slice_model = Slice(Timebase(1000), Timing(mode="low", rank=rank))
        for conn in range(3):
            slice_model.configure(conn, Entry(1, 8 * conn, 3, 0, 100))
            slice_model.slots[8 * conn] = (model.HELD, cell(conn + 1, conn, 0, 895, 900.0))
            waiting = cell(conn + 11, conn, 1, 901, 900.0)
            slice_model.queue.append({"cell": waiting, "slot": 8 * conn + 1, "due": 1001, "wait": True, "order": conn})
        slice_model.rescue(1010.0, 1010)
        assert len(slice_model.releases) == 1
        rescued.add(slice_model.releases[0].cell.conn)
    assert rescued == {0, 1, 2}


def test_a_full_queue_refills_any_connection_due_within_a_fine_bin():
    def taken(rank, stored):
        slice_model = Slice(Timebase(1000), Timing(mode="low", rank=rank))
        leaving = {"cell": cell(1, 9, 0, 900, 900.0), "slot": 0, "due": 1000, "wait": False, "order": 0}
        slice_model.queue.append(leaving)
        slice_model.refcount[9] = 1
        slice_model.table[9] = Entry(1, 0, 3, 0, 100)
        waiting = ((1, 0, 1100), (1, 1, 1101), (2, 0, 1110), (3, 0, 1116), (4, 0, 1117))
        for tag, (conn, seq, due) in enumerate(waiting):
            slice_model.overflow.append(
                {"cell": cell(tag + 2, conn, seq, due - 100, 900.0), "due": due, "stored": stored[tag], "order": tag}
            )
        slice_model.remove(leaving)
        item = slice_model.events[0][4]
        return item["cell"].conn, item["cell"].seq

    in_store_order = [100.0, 101.0, 102.0, 103.0, 104.0]
    assert [taken(rank, in_store_order) for rank in range(4)] == [(1, 0), (2, 0), (3, 0), (1, 0)]
    assert taken(-1, in_store_order) == (3, 0)

    # an expected cell stored after its successor drains behind it
    successor_first = [101.0, 100.0, 102.0, 103.0, 104.0]
    assert [taken(rank, successor_first) for rank in range(4)] == [(1, 0), (1, 1), (2, 0), (3, 0)]


def test_timebase_hold_and_step():
    timebase = Timebase(100)
    timebase.set(50.0, 150, 0)
    timebase.set(80.0, 190, 1)
    assert timebase.value(49.5) == 149
    assert timebase.value(70.0) == 150
    assert timebase.value(81.2) == 191
    assert timebase.first_time(170) == 80.0
    assert timebase.first_time(192) == 82.0


def test_a_number_one_window_ahead_is_beyond():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 0, 1000, 10.0))
    slice_model.add_cell(cell(2, 5, 8, 1010, 20.0))
    slice_model.run(2000.0)
    result = counts(slice_model)
    assert result["drop_beyond"] == 1
    assert result["drop_duplicate"] == 0


def test_a_gap_costs_one_decision_per_bank_count_of_numbers_two_slots_apart():
    assert model.SKIP_LIMIT == model.NUM_BANKS == 8
    for gap, decisions in ((8, 1), (9, 2), (16, 2), (24, 3), (33, 5)):
        slice_model = slice_with(Entry(1, 0, 6, 0, 100))
        slice_model.add_cell(cell(1, 5, gap, 1000, 10.0))
        slice_model.run(1000.0)
        release = slice_model.releases[0]
        first = slice_model.timebase.first_time(release.due)
        slots = round((release.t_decision - first) / slice_model.timing.slot_ns + 0.5)
        # each further step of a wide gap comes two slots after the one before
        assert slots == 2 * decisions - 1
        assert counts(slice_model)["missing"] == gap


def test_the_steps_of_a_gap_stay_two_slots_apart_over_several_entries_of_one_connection():
    slice_model = slice_with(Entry(1, 0, 6, 0, 100))
    for number in range(3):
        slice_model.add_cell(cell(1 + number, 5, 33 + number, 1000 + number, 10.0 + number))
    slice_model.run(1000.0)
    first = slice_model.releases[0]
    slots = round((first.t_decision - slice_model.timebase.first_time(first.due)) / slice_model.timing.slot_ns + 0.5)
    assert first.cell.seq == 33
    assert slots == 2 * 5 - 1
    assert counts(slice_model)["missing"] == 33


def test_a_done_slot_in_the_gap_counts_as_missing():
    slice_model = slice_with(Entry(1, 0, 3, 0, 100))
    slice_model.slots[1] = (model.DONE, None)
    slice_model.add_cell(cell(1, 5, 3, 1000, 10.0))
    slice_model.run(1000.0)
    assert len(slice_model.releases) == 1
    assert counts(slice_model)["missing"] == 3


def test_windows_fit_eight_banks():
    assert model.SLOTS == 2048
    assert Entry(1, 1792, 8, 0, 0).fits()
    assert not Entry(1, 2048, 3, 0, 0).fits()
    assert not Entry(1, 1800, 7, 0, 0).fits()


def test_a_cell_enters_the_near_queue_at_most_63_ns_before_it_is_due():
    # bin 100 begins at 1,600 ns on the timebase, and its last cell is due 15 ns later; a store from 1,400 ns comes
    # after the walk of coarse bin 6 (1,536 ns) has begun and goes straight to a fine bin
    due = 1600 + 15
    # a draining variant adds the drainer's read, hold and staging cycles to the fastest lead
    for mode, drain, lead, latency, cycles in (("high", False, 48, 8.0, 0), ("high", True, 48, 8.0, 4),
                                               ("low", False, 16, 1.0, 0)):
        slice_model = Slice(Timebase(1400), Timing(mode=mode, drain=drain))
        slice_model.configure(5, Entry(1, 0, 4, 0, 200))
        slice_model.add_cell(cell(1, 5, 0, due - 200, 10.0))
        t_ready = (1600 - lead) - 1400 + latency
        slice_model.run(t_ready - 0.1)
        assert not slice_model.queue
        slice_model.run(t_ready + cycles * slice_model.timing.core_ns + 0.1)
        assert len(slice_model.queue) == 1
    assert due - (1600 - 48) == 63


def test_one_bank_drains_a_list_every_five_cycles_and_two_lists_at_once():
    # 16 cells in each of bins 100 and 101 of bank 0, stored long before, are popped in store order, at most two
    # every five cycles, and at most one every five from each list
    slice_model = Slice(Timebase(1300), Timing(mode="high", drain=True))
    for conn in range(32):
        slice_model.configure(conn, Entry(1, 8 * conn, 3, 0, 200))
        due = 1600 + 16 * (conn // 16) + conn % 16
        slice_model.add_cell(cell(conn + 1, conn, 0, due - 200, 10.0 + 2.5 * conn, link=conn % 4))
    popped = {}
    original = slice_model.pop

    def pop(held_cell, *rest):
        popped[held_cell.conn] = rest[-1]
        original(held_cell, *rest)

    slice_model.pop = pop
    slice_model.run(2000.0)
    assert len(slice_model.releases) == 32
    cycle = slice_model.timing.core_ns
    for conns in (range(16), range(16, 32)):
        times = [popped[conn] for conn in conns]
        assert all(later - earlier >= 5 * cycle - 1e-6 for earlier, later in zip(times, times[1:]))
    times = sorted(popped.values())
    assert all(later - earlier >= 5 * cycle - 1e-6 for earlier, later in zip(times, times[2:]))


def test_a_walked_cell_enters_the_near_queue_at_most_79_ns_before_it_is_due():
    due = 1600 + 15
    for mode, share, lead, latency in (("high", 1.0, 64, 8.0), ("high", 0.0, 48, 8.0), ("low", 0.0, 16, 1.0)):
        slice_model = Slice(Timebase(1000), Timing(mode=mode, walk_early_share=share))
        slice_model.configure(5, Entry(1, 0, 4, 0, 600))
        slice_model.add_cell(cell(1, 5, 0, due - 600, 10.0))
        t_ready = (1600 - lead) - 1000 + latency
        slice_model.run(t_ready - 0.1)
        assert not slice_model.queue
        slice_model.run(t_ready + 0.1)
        assert len(slice_model.queue) == 1
    assert due - (1600 - 64) == 79


def test_a_cell_walked_after_the_36th_leaves_late_and_is_counted():
    for mode, late in (("low", 0.0), ("high", 14.0)):
        slice_model = Slice(Timebase(1000), Timing(mode=mode))
        slice_model.configure(5, Entry(1, 0, 4, 0, 600))
        slice_model.walk_late = {1: 14.0}
        slice_model.add_cell(cell(1, 5, 0, 1002, 10.0))
        slice_model.run(1000.0)
        release = slice_model.releases[0]
        lateness = release.t_decision - slice_model.timebase.first_time(release.due)
        assert late <= lateness < late + 2 * slice_model.timing.slot_ns
        assert counts(slice_model)["late_release"] == (1 if late else 0)


def test_a_successor_is_ranked_in_order_four_slots_after_the_release():
    slots = {}
    for cycles in (8, 6, 0):
        slice_model = slice_with(Entry(1, 0, 4, 0, 100))
        slice_model.in_order_ns = cycles * slice_model.timing.core_ns
        slice_model.configure(7, Entry(1, 16, 4, 8, 100))
        slice_model.add_cell(cell(1, 5, 0, 1000, 10.0))
        slice_model.add_cell(cell(2, 5, 1, 1001, 10.5))
        # an older entry of another connection whose expected cell is still being written
        slice_model.add_cell(cell(3, 7, 9, 1000, 11.0))
        slice_model.slots[16 + 8] = (model.RESERVED, cell(4, 7, 8, 999, 12.0))
        slice_model.run(1200.0)
        first, second = slice_model.releases[:2]
        assert (first.cell.conn, first.cell.seq, second.cell.conn, second.cell.seq) == (5, 0, 5, 1)
        slots[cycles] = round((second.t_decision - first.t_decision) / slice_model.timing.slot_ns)
    # the older entry of connection 7 takes the slot after the release, and the successor the one after
    assert slots == {8: 2, 6: 2, 0: 1}


def test_a_connection_back_in_the_near_queue_within_four_cycles_is_not_written_back():
    core_ns = Timing().core_ns
    for cycles, reenter, expected in ((4, True, 7), (5, True, 8), (3, False, 7), (5, False, 8)):
        slice_model = Slice(Timebase(1000), Timing(mode="high"))
        slice_model.configure(5, Entry(1, 0, 4, 7, 100))
        items = [{"cell": cell(1 + k, 5, 7 + k, 500 + k, 10.0), "slot": 7 + k, "due": 1600 + k, "wait": False}
                 for k in range(2)]
        slice_model.attribution.now = 100.0
        slice_model.insert(items[0])
        slice_model.attribution.now = 200.0
        slice_model.set_expected(5, 8)
        slice_model.remove(items[0])
        t_next = 200.0 + cycles * core_ns
        if reenter:
            slice_model.attribution.now = t_next
            slice_model.insert(items[1])
        # a core reset keeps the table's number, which the high variant takes
        slice_model.attribution.now = t_next + (20.0 if reenter else 0.0)
        slice_model.reset({"core"}, slice_model.attribution.now, slice_model.attribution.now + 20.0,
                          slice_model.attribution.now)
        assert slice_model.table[5].expected == expected


def table_fields(slice_model, conn=5):
    word = Entry.decode(slice_model.table_word(conn))
    return word.expected, word.advance


def test_bit_44_is_the_advance_bit():
    entry = Entry(1, 0x300, 6, 0xBEEF, 4095, advance=1)
    assert (entry.encode() >> 44) & 1 == 1
    assert Entry.decode(entry.encode()) == entry
    assert Entry.decode(entry.encode() & ~(1 << 44)).advance == 0


def test_a_restart_leaves_its_number_marked_in_the_table_and_its_release_writes_nothing_back():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0))
    slice_model.run(1000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20]
    assert table_fields(slice_model) == (20, 1)
    assert slice_model.table[5].expected == 21

    # the next cell is taken as the expected one, and its release is written back with the bit clear
    slice_model.add_cell(cell(2, 5, 21, 1800, 1000.0))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20, 21]
    assert table_fields(slice_model) == (22, 0)
    assert counts(slice_model)["missing"] == 20


def test_a_cell_taken_into_the_slot_of_the_marked_number_clears_the_advance_bit():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0))
    slice_model.run(1000.0)
    assert table_fields(slice_model) == (20, 1)

    # 28 falls into the slot of 20, which has left
    slice_model.add_cell(cell(2, 5, 28, 1700, 1000.0))
    slice_model.run(1050.0)
    assert slice_model.fates[("cell", 2)] == "accepted"
    assert slice_model.slot_state(4) == model.HELD
    assert table_fields(slice_model) == (21, 0)
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20, 28]
    assert counts(slice_model)["missing"] == 20 + 7


def test_a_core_reset_that_discards_a_restart_cell_leaves_its_number_uncounted():
    for mode in ("low", "high", "mixed"):
        slice_model = Slice(Timebase(1000), Timing(mode=mode))
        slice_model.configure(5, Entry(1, 0, 3, 0, 400))
        slice_model.add_cell(cell(1, 5, 20, 1000, 10.0))
        slice_model.add_reset({"core"}, 100.0, 120.0)
        slice_model.run(200.0)
        assert not slice_model.releases
        assert table_fields(slice_model) == (20, 1)
        assert slice_model.table[5].expected == 21

        slice_model.add_cell(cell(2, 5, 21, 1300, 300.0))
        slice_model.run(2000.0)
        assert [release.cell.seq for release in slice_model.releases] == [21]
        assert counts(slice_model)["missing"] == 20


def test_an_abandoned_restart_cell_is_not_counted_missing():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    # the link reset comes between the restart's classification (13 ns) and its write (14 ns)
    slice_model.add_reset({"rx0"}, 13.5, 20.0)
    slice_model.add_cell(cell(2, 5, 21, 1100, 100.0, link=1))
    slice_model.run(2000.0)
    assert slice_model.fates[("cell", 1)] == "abandoned"
    assert [release.cell.seq for release in slice_model.releases] == [21]
    assert counts(slice_model)["missing"] == 20
    assert table_fields(slice_model) == (22, 0)


def test_a_copy_of_a_rescued_restart_cell_is_a_duplicate_once_its_connection_is_evicted():
    # the low variant takes a clean cache entry as evicted once it has no reference, the high one keeps it
    for mode, outcome in (("low", "drop_duplicate"), ("high", "drop_late")):
        slice_model = Slice(Timebase(1000), Timing(mode=mode))
        slice_model.configure(5, Entry(1, 0, 3, 0, 400))
        restart = cell(1, 5, 20, 1000, 10.0)
        slice_model.classify(restart, 20.0)
        slice_model.slots[4] = (model.HELD, restart)
        item = {"cell": restart, "slot": 4, "due": 1400, "wait": True}
        slice_model.insert(item)
        slice_model.rescue(30.0, 1400)
        assert slice_model.slot_state(4) == model.DONE
        # the rescued cell's wheel entry retires later, outside the near queue
        slice_model.remove(item)
        slice_model.classify(cell(1, 5, 20, 1000, 30.0, link=1), 40.0)
        assert slice_model.fates[("cell", 1)] == outcome


def test_ring_writes_and_the_advance_bit():
    # an enable write keeps the table's (s, 1), or takes a cached (s + 1, 0)
    for mode, fields in (("low", (20, 1)), ("high", (21, 0))):
        slice_model = Slice(Timebase(1000), Timing(mode=mode))
        slice_model.configure(5, Entry(1, 0, 3, 0, 400))
        slice_model.add_cell(cell(1, 5, 20, 1000, 10.0))
        slice_model.add_table_write(1100.0, 5, Entry(0), mask=1)
        slice_model.run(1200.0)
        assert Entry.decode(slice_model.table_word(5)).enable == 0
        assert table_fields(slice_model) == fields
        assert slice_model.table[5].expected == 21

    # a write of every field stores bit 44 as 0, whatever it writes
    # a write of every field stores bit 44 as 0, whatever the request holds
    slice_model.add_table_write(1300.0, 5, Entry(0, 64, 3, 7, 100, advance=1))
    slice_model.run(1400.0)
    assert table_fields(slice_model) == (7, 0)
    assert slice_model.table[5].expected == 7


def test_a_copy_of_an_abandoned_restart_cell_takes_its_slot_while_it_is_not_due():
    for successor in (False, True):
        slice_model = slice_with(Entry(1, 0, 3, 0, 400))
        slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
        slice_model.add_reset({"rx0"}, 13.5, 20.0)
        if successor:
            slice_model.add_cell(cell(2, 5, 21, 1100, 100.0, link=2))
        slice_model.add_cell(cell(3, 5, 20, 1000, 200.0, link=1))
        slice_model.run(2000.0)
        assert slice_model.fates[("cell", 1)] == "abandoned"
        assert slice_model.fates[("cell", 3)] == "released"
        assert [release.cell.seq for release in slice_model.releases] == ([20, 21] if successor else [20])
        totals = counts(slice_model)
        assert (totals["restart"], totals["missing"], totals["drop_late"]) == (1, 20, 0)


def test_a_due_copy_of_a_discarded_restart_cell_is_late():
    for mode in ("low", "high", "mixed"):
        slice_model = Slice(Timebase(1000), Timing(mode=mode))
        slice_model.configure(5, Entry(1, 0, 3, 0, 400))
        slice_model.configure(6, Entry(1, 8, 3, 0, 400))
        slice_model.add_cell(cell(1, 5, 20, 1000, 10.0))
        slice_model.add_cell(cell(2, 6, 30, 1000, 12.0, link=1))
        slice_model.add_reset({"core"}, 100.0, 120.0)
        # conn 5's copy is not yet due, conn 6's is
        slice_model.add_cell(cell(3, 5, 20, 1000, 300.0, link=2))
        slice_model.add_cell(cell(4, 6, 30, 500, 302.0, link=3))
        slice_model.run(2000.0)
        assert [release.cell.seq for release in slice_model.releases] == [20]
        assert slice_model.fates[("cell", 4)] == "drop_late"
        totals = counts(slice_model)
        # both restarts come before the reset, and neither copy restarts its connection again
        assert (totals["restart"], totals["drop_late"]) == (2, 1)
def test_a_copy_that_survives_an_abandoned_restart_cell_takes_its_slot():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    slice_model.add_reset({"rx0"}, 13.5, 20.0)
    slice_model.add_cell(cell(1, 5, 20, 1000, 30.0, link=1))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20]
    result = counts(slice_model)
    assert result["restart"] == 1
    assert result["missing"] == 20
    assert table_fields(slice_model) == (20, 1)

    # a copy at or after its due time is dropped as late
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    slice_model.add_reset({"rx0"}, 13.5, 20.0)
    slice_model.add_cell(cell(1, 5, 20, 1000, 400.0, link=1))
    slice_model.run(2000.0)
    assert not slice_model.releases
    assert slice_model.fates[("cell", 1)] == "drop_late"
    assert counts(slice_model)["restart"] == 1


def test_a_copy_of_a_restart_cell_that_a_core_reset_discarded_takes_its_slot():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    slice_model.add_reset({"core"}, 100.0, 120.0)
    slice_model.add_cell(cell(1, 5, 20, 1000, 300.0, link=1))
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20]
    result = counts(slice_model)
    assert result["restart"] == 1
    assert result["missing"] == 20


def test_the_fix_write_is_made_under_a_dirty_cache_entry():
    slice_model = slice_with(Entry(1, 0, 1, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    slice_model.add_cell(cell(2, 5, 21, 1001, 11.0, link=1))
    slice_model.run(450.0)
    assert [release.cell.seq for release in slice_model.releases] == [20, 21]
    assert table_fields(slice_model) == (22, 0)

    # the write-back of 22 has not been made when 22 takes slot 0, which the table's (20, 1) marks
    t = slice_model.releases[-1].t_decision + 0.5
    slice_model.attribution.now = t
    slice_model.classify(cell(3, 5, 22, 1002, t - 3.0), t)
    assert slice_model.fates[("cell", 3)] == "accepted"
    assert (slice_model.table_stored[5], slice_model.table_advance[5]) == (22, 0)


def test_a_ring_read_shows_the_cached_number_and_bit():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    for tag, seq in ((1, 20), (2, 21), (3, 22)):
        slice_model.add_cell(cell(tag, 5, seq, 1000 + 5 * (seq - 20), 10.0 + seq - 20, link=seq - 20))
    slice_model.run(100.0)
    assert table_fields(slice_model) == (20, 1)

    # 20 and 21 have left, and the cache holds 22, dirty, while 22 waits
    slice_model.run(407.0)
    assert [release.cell.seq for release in slice_model.releases] == [20, 21]
    assert (slice_model.table_stored[5], slice_model.table_advance[5]) == (20, 1)
    assert table_fields(slice_model) == (22, 0)


def test_an_enable_write_stores_the_cached_number_while_the_connection_is_cached():
    slice_model = slice_with(Entry(1, 0, 3, 0, 400))
    slice_model.add_cell(cell(1, 5, 20, 1000, 10.0, link=0))
    slice_model.add_cell(cell(2, 5, 21, 1010, 11.0, link=1))
    # 20 has left and 21 waits in the near queue, so the cache holds (21, 0), clean
    slice_model.add_table_write(405.0, 5, Entry(0), mask=1)
    slice_model.run(407.0)
    assert [release.cell.seq for release in slice_model.releases] == [20]
    assert (slice_model.table_stored[5], slice_model.table_advance[5]) == (21, 0)
    assert Entry.decode(slice_model.table_word(5)).enable == 0
    slice_model.run(2000.0)
    assert [release.cell.seq for release in slice_model.releases] == [20, 21]
