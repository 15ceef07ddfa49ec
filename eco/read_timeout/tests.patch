diff -ruN -x __pycache__ a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -554,3 +554,322 @@
     assert outcome_tags(pairing.drain_over()) == [("closed", 3)]
     b0, b1 = transfers_of(address(2), 4)
     assert outcome_tags(pair_all(pairing, [b0, b1])) == [("pair", 4, 4)]
+
+
+# READ TIME-OUT
+
+def lose(response):
+    response.lost = True
+
+
+def lose_beat_1(response):
+    response.beats[1] = None
+
+
+def test_lost_read_ends_timeout_with_the_hops_issued():
+    engine = review_list()
+    engine.memory.fault = lambda index, read_address, response: index == 2 and lose(response)
+    result = engine.lookup(0, 25)
+    assert result == model.Result(model.TIMEOUT, 0, 3)
+    assert kinds(result) == [(P, 1), (S, 2), (S, 4)]
+    assert str(result) == "TIMEOUT value 0 hops 3"
+
+
+@pytest.mark.parametrize("change", [lose_beat_1, lambda response: response.beats.__setitem__(0, None)])
+def test_lone_transfer_fails_the_node(change):
+    engine = review_list()
+    engine.memory.fault = lambda index, read_address, response: index == 4 and change(response)
+    result = engine.lookup(0, 25)
+    assert result == model.Result(model.FOUND, 0xC, 7)
+    assert kinds(result)[4:] == [(S, 3), (P, 2), (S, 3)]
+
+
+@pytest.mark.parametrize("read_timeout, step", [(0, 1), (1, 1), (255, 1), (256, 1), (257, 2), (300, 2), (512, 2),
+                                                (513, 3), (4096, 16), (4097, 17), (65535, 256)])
+def test_step_of_read_timeout(read_timeout, step):
+    assert model.step_cycles(read_timeout) == step
+    assert model.sweep_cycles(read_timeout) == 256 * step
+
+
+def test_sweep_covers_read_timeout_within_one_step():
+    for read_timeout in range(1, 1 << 16):
+        period = model.sweep_cycles(read_timeout)
+        assert read_timeout <= period < read_timeout + 256
+        # the step's last count as the hardware keeps it, in 8 bits
+        assert (read_timeout - 1) >> 8 == model.step_cycles(read_timeout) - 1 < 256
+
+
+def run(timer, cycles, **inputs):
+    return [timer.cycle(**inputs) for _ in range(cycles)]
+
+
+def first_cycle(timer, test, limit=100000, **inputs):
+    for cycle in range(1, limit):
+        if test(timer.cycle(**inputs)):
+            return cycle
+    return None
+
+
+@pytest.mark.parametrize("read_timeout", [0, 100, 300, 4096])
+def test_visits_after_a_core_reset(read_timeout):
+    timer = model.ReadTimer(read_timeout)
+    step = model.step_cycles(read_timeout)
+    visits = run(timer, 3 * 256 * step)
+    visited = [(cycle, visit.context) for cycle, visit in enumerate(visits, 1) if visit.context is not None]
+    assert visited[:3] == [(step, 0), (2 * step, 1), (3 * step, 2)]
+    assert visited[255] == (256 * step, 255) and visits[256 * step - 1].wrap
+    assert visited[256] == (257 * step, 0)
+    assert sum(visit.wrap for visit in visits) == 3
+
+
+def time_out_and_hand_over(timer, tag):
+    out = first_cycle(timer, lambda visit: tag in visit.timed_out)
+    over = first_cycle(timer, lambda visit: visit.handed_over == tag)
+    return out, out + over
+
+
+@pytest.mark.parametrize("read_timeout", [1, 256, 257, 300, 1024])
+def test_unanswered_read_times_out_within_the_bounds(read_timeout):
+    period = model.sweep_cycles(read_timeout)
+    (out_low, out_high), (over_low, over_high) = model.timeout_bounds(read_timeout)
+    assert (out_low, out_high, over_low, over_high) == (period, 2 * period, 2 * period, 3 * period)
+    seen = set()
+    for tag in (0, 1, 128, 255):
+        for position in range(0, period, max(1, period // 37)):
+            timer = model.ReadTimer(read_timeout)
+            run(timer, position)
+            timer.cycle(read=tag)
+            out, over = time_out_and_hand_over(timer, tag)
+            assert out_low < out <= out_high and over_low < over <= over_high
+            seen.add(out)
+    # both ends of the range are reached
+    step = model.step_cycles(read_timeout)
+    assert min(seen) <= out_low + step and max(seen) > out_high - step
+
+
+def test_read_taken_in_its_visit_cycle_counts_from_the_next():
+    timer = model.ReadTimer(300)
+    run(timer, 2 * 9 - 1)
+    visit = timer.cycle(read=8)
+    assert visit.context == 8 and timer.state[8] == model.AWAIT_NEW
+    assert time_out_and_hand_over(timer, 8) == (1024, 1536)
+
+
+def answer_at(offset, clear_after=2):
+    # tag 6's beat 0 is seen by the answered compare from `offset` cycles
+    # around its second visit, and its clear lands `clear_after` later
+    timer = model.ReadTimer(200)
+    timer.cycle(read=6)
+    second = 7 + 256
+    timed_out = False
+    for cycle in range(2, 3 * 256 + 8):
+        seen = second + offset <= cycle < second + offset + clear_after
+        clears = (6,) if cycle == second + offset + clear_after else ()
+        visit = timer.cycle(answered=(6,) if seen else (), clears=clears)
+        timed_out |= 6 in visit.timed_out
+    return timed_out
+
+
+def test_beat_0_around_the_visit():
+    assert [answer_at(offset) for offset in range(-4, 3)] == [False] * 5 + [True] * 2
+
+
+def test_only_a_transfer_marked_beat_0_answers():
+    node = model.Node(5, 0x50, 1, [0] * 12)
+    beat0, beat1 = model.encode_node(node, 0x1000)
+    # a beat 1 spoiled to carry tag 17 does not answer 17's read
+    assert model.answering_tags(port=model.Transfer(beat1, 17)) == set()
+    # a beat 0 without trust does, whatever its CRC
+    assert model.answering_tags(port=model.Transfer(beat0 ^ (1 << 300), 17)) == {17}
+    assert model.answering_tags(buffer=[model.Transfer(beat1, 3), model.Transfer(beat0, 4)], pending=9) == {4, 9}
+
+
+def test_beat_0_that_begins_no_pair_delays_the_time_out_by_one_sweep():
+    timer = model.ReadTimer(200)
+    timer.cycle(read=6)
+    run(timer, 5 + 256)
+    # seen at the second visit, and no clear follows
+    visit = timer.cycle(answered=(6,))
+    assert visit.context == 6 and not visit.timed_out and timer.state[6] == model.AWAIT_OLD
+    assert time_out_and_hand_over(timer, 6) == (256, 512)
+
+
+def test_fabric_contract_keeps_every_read():
+    for read_timeout in (1, 255, 256, 300, 512):
+        period = model.sweep_cycles(read_timeout)
+        for position in range(0, period, max(1, period // 61)):
+            timer = model.ReadTimer(read_timeout)
+            run(timer, position)
+            timer.cycle(read=200)
+            for _ in range(read_timeout - 1):
+                assert not timer.cycle().timed_out
+            # beat 0 taken READ_TIMEOUT counted cycles after the read, its
+            # clear two cycles later
+            for clears in ((), (), (200,)):
+                assert not timer.cycle(answered=(200,), clears=clears).timed_out
+            assert timer.state[200] == model.IDLE
+
+
+def test_uncounted_cycles_stop_the_sweep():
+    timer = model.ReadTimer(4)
+    timer.cycle(read=3)
+    assert not any(visit.context is not None for visit in run(timer, 1000, counted=False))
+    assert timer.state[3] == model.AWAIT_NEW
+    assert time_out_and_hand_over(timer, 3) == (259, 515)
+
+
+def test_write_takes_effect_at_the_next_wrap():
+    timer = model.ReadTimer(300)
+    run(timer, 100)
+    timer.read_timeout = 1000
+    visits = run(timer, 2 * 256 + 4 * 256)
+    visited = [cycle for cycle, visit in enumerate(visits, 101) if visit.context is not None]
+    wrap = next(cycle for cycle, visit in enumerate(visits, 101) if visit.wrap)
+    assert wrap == 512 and all(later - earlier == 2 for earlier, later in zip(visited, visited[1:]) if later <= wrap)
+    assert all(later - earlier == 4 for earlier, later in zip(visited, visited[1:]) if earlier >= wrap)
+
+
+def test_zero_written_just_before_a_time_out():
+    timer = model.ReadTimer(300)
+    timer.cycle(read=100)
+    run(timer, 2 * 101 + 512 - 11)
+    timer.read_timeout = 0
+    # the visit still runs on 300 and times the read out; the hand-over
+    # comes at the next visit, in the sweep on 0
+    out = first_cycle(timer, lambda visit: 100 in visit.timed_out)
+    assert out == 10
+    over = first_cycle(timer, lambda visit: visit.handed_over == 100)
+    assert over == 2 * 155 + 101 and timer.in_force == 0
+
+
+def test_zero_in_force_and_a_value_written_back():
+    timer = model.ReadTimer(0)
+    timer.cycle(read=4)
+    timer.begin_pair()
+    for visit in run(timer, 20 * 256):
+        assert not visit.timed_out and not visit.pair_closed
+    timer.read_timeout = 10
+    wrap = first_cycle(timer, lambda visit: visit.wrap)
+    assert timer.in_force == 10
+    # the read counts from that wrap, the pair is aged at the next one
+    out, over = time_out_and_hand_over(timer, 4)
+    assert (out, over) == (5 + 256, 5 + 512)
+    assert not timer.pair_open
+
+
+def test_read_seen_once_waits_while_zero_is_in_force():
+    timer = model.ReadTimer(10)
+    timer.cycle(read=7)
+    run(timer, 7)
+    assert timer.state[7] == model.AWAIT_OLD
+    timer.read_timeout = 0
+    assert not any(visit.timed_out for visit in run(timer, 20 * 256))
+    assert timer.state[7] == model.AWAIT_OLD
+    timer.read_timeout = 10
+    # the first visit after the wrap that puts 10 in force times it out
+    assert first_cycle(timer, lambda visit: 7 in visit.timed_out) == 256
+
+
+def test_time_out_under_way_ends_with_zero_in_force():
+    timer = model.ReadTimer(10)
+    timer.cycle(read=7)
+    first_cycle(timer, lambda visit: 7 in visit.timed_out)
+    timer.read_timeout = 0
+    run(timer, 256 - 8)
+    assert timer.in_force == 0 and timer.state[7] == model.TIMED_OUT
+    assert first_cycle(timer, lambda visit: visit.handed_over == 7) == 8
+
+
+def collect_hand_overs(timer, cycles, **inputs):
+    return [(cycle, visit.handed_over) for cycle, visit in enumerate(run(timer, cycles, **inputs))
+            if visit.handed_over is not None]
+
+
+def test_all_contexts_time_out_in_one_sweep():
+    # steps of two cycles: every visit finds the offer empty
+    timer = model.ReadTimer(300)
+    for tag in range(256):
+        timer.cycle(read=tag)
+        timer.cycle()
+    over = collect_hand_overs(timer, 4 * 512)
+    assert [tag for _, tag in over] == list(range(256))
+    assert all(later - earlier == 2 for (earlier, _), (later, _) in zip(over, over[1:]))
+
+
+def test_consecutive_time_outs_with_steps_of_one_cycle():
+    timer = model.ReadTimer(200)
+    run(timer, 100)
+    for tag in range(100, 164):
+        timer.cycle(read=tag)
+    over = collect_hand_overs(timer, 4 * 256)
+    assert [tag for _, tag in over] == list(range(100, 164, 2)) + list(range(101, 164, 2))
+
+
+def test_offer_full_defers_a_hand_over_by_one_sweep():
+    timer = model.ReadTimer(300)
+    for tag in range(256):
+        timer.cycle(read=tag)
+        timer.cycle()
+    out = first_cycle(timer, lambda visit: 0 in visit.timed_out)
+    run(timer, 512 - 1)
+    # the step takes nothing for 99 cycles as the first 50 are visited
+    held = run(timer, 99, take=False)
+    over = [visit.handed_over for visit in held if visit.handed_over is not None]
+    full = [visit.offer_full for visit in held if visit.offer_full is not None]
+    assert over == [0] and full == list(range(1, 50))
+    later = collect_hand_overs(timer, 3 * 512)
+    tags = over + [tag for _, tag in later]
+    assert sorted(tags) == list(range(256)) and len(tags) == 256
+    assert tags == [0] + list(range(50, 256)) + list(range(1, 50))
+    assert out is not None
+
+
+def test_sweep_goes_on_while_the_offer_waits():
+    timer = model.ReadTimer(100)
+    timer.cycle(read=17)
+    first_cycle(timer, lambda visit: visit.handed_over == 17, take=False)
+    timer.begin_pair()
+    # the offer stays while the straight pair waits, and the wraps come
+    closed = first_cycle(timer, lambda visit: visit.pair_closed, take=False)
+    assert 256 < closed <= 512 and timer.offer == 17
+
+
+@pytest.mark.parametrize("position", [0, 1, 100, 254, 255, 300])
+def test_pair_closed_between_one_and_two_sweeps(position):
+    timer = model.ReadTimer(300)
+    run(timer, position)
+    timer.begin_pair()
+    closed = first_cycle(timer, lambda visit: visit.pair_closed)
+    assert 512 < closed <= 1024
+
+
+@pytest.mark.parametrize("drain, busy", [(True, False), (False, True)])
+def test_pair_kept_open_in_the_drain_or_behind_a_transfer(drain, busy):
+    timer = model.ReadTimer(4)
+    timer.begin_pair(drain=drain)
+    assert not any(visit.pair_closed for visit in run(timer, 2000, buffer_busy=busy))
+    assert timer.pair_open
+
+
+def test_clear_in_the_cycle_after_the_visit_ends_the_time_out():
+    # a first transfer marked beat 1 leaves the buffer in the visit's cycle
+    timer = model.ReadTimer(200)
+    timer.cycle(read=6)
+    run(timer, 5 + 256)
+    assert 6 in timer.cycle().timed_out
+    timer.cycle(clears=(6,))
+    assert timer.state[6] == model.IDLE
+    assert not any(visit.handed_over == 6 for visit in run(timer, 1000))
+
+
+def test_core_reset_clears_the_time_outs_and_restarts_the_sweep():
+    timer = model.ReadTimer(4)
+    timer.cycle(read=1)
+    first_cycle(timer, lambda visit: 1 in visit.timed_out)
+    timer.cycle(read=9)
+    timer.begin_pair()
+    timer.read_timeout = 600
+    timer.reset()
+    assert timer.state[1] == timer.state[9] == model.IDLE and not timer.pair_open
+    assert (timer.pointer, timer.step, timer.count, timer.offer) == (0, 3, 2, None)
+    assert not any(visit.handed_over is not None for visit in run(timer, 4000))
