diff -ruN -x __pycache__ a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -554,3 +554,168 @@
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
+def run_until_ended(timer, tag, limit=1000):
+    for cycle in range(1, limit):
+        if tag in timer.cycle().ended:
+            return cycle
+    return None
+
+
+@pytest.mark.parametrize("interval", [1, 2, 8, 4096])
+def test_unanswered_read_ends_between_two_and_three_intervals(interval):
+    for offset in range(min(interval, 16)):
+        timer = model.ReadTimer(interval)
+        for _ in range(offset):
+            timer.cycle()
+        timer.cycle(read=5)
+        cycles = run_until_ended(timer, 5, 4 * interval + 4)
+        assert 2 * interval < cycles <= 3 * interval
+
+
+def test_read_taken_at_a_boundary_counts_from_it():
+    timer = model.ReadTimer(4)
+    for _ in range(3):
+        timer.cycle()
+    assert timer.cycle(read=9).timing
+    assert run_until_ended(timer, 9) == 12
+
+
+def boundary_answer(offset, interval=6):
+    # read in the first cycle of an interval; its beat 0 at offset from the
+    # boundary that would time it out
+    timer = model.ReadTimer(interval)
+    timer.cycle(read=2)
+    outcomes = []
+    for cycle in range(1, 3 * interval + 4):
+        second = cycle == 2 * interval - 1 + offset
+        outcomes.append(timer.cycle(begins=(2,) if second and timer.awaited(2) else ()))
+    return any(2 in outcome.timed_out for outcome in outcomes)
+
+
+def test_beat_0_around_the_boundary():
+    assert [boundary_answer(offset) for offset in range(-3, 4)] == [False] * 4 + [True] * 3
+
+
+def test_transfer_in_the_buffer_counts_as_answered():
+    timer = model.ReadTimer(3)
+    timer.cycle(read=7)
+    for _ in range(4):
+        timer.cycle()
+    assert timer.cycle(answered=(7,)).timing
+    assert timer.state[7] == model.AWAIT_OLD
+
+
+def test_fabric_contract_keeps_every_read():
+    interval = 5
+    for position in range(interval):
+        timer = model.ReadTimer(interval)
+        for _ in range(position):
+            timer.cycle()
+        timer.cycle(read=1)
+        for _ in range(interval - 1):
+            assert not timer.cycle().timed_out
+        # beat 0 taken in the counted cycle READ_TIMEOUT after the read
+        assert 1 not in timer.cycle(begins=(1,)).timed_out
+        assert timer.state[1] == model.IDLE
+
+
+def test_uncounted_cycles_stop_time():
+    timer = model.ReadTimer(4)
+    timer.cycle(read=3)
+    for _ in range(100):
+        assert not timer.cycle(counted=False).timing
+    assert timer.state[3] == model.AWAIT_NEW
+    assert run_until_ended(timer, 3) == 11
+
+
+def test_zero_written_just_before_a_time_out():
+    timer = model.ReadTimer(4)
+    timer.cycle(read=6)
+    for _ in range(6):
+        timer.cycle()
+    timer.read_timeout = 0
+    boundary = timer.cycle()
+    assert boundary.timing and boundary.timed_out == [6]
+    ended = timer.cycle()
+    assert not ended.timing and ended.ended == [6]
+
+
+def test_zero_in_force_and_a_value_written_back():
+    timer = model.ReadTimer(0)
+    timer.reset()
+    timer.cycle(read=4)
+    timer.begin_pair()
+    for _ in range(5000):
+        boundary = timer.cycle()
+        assert not boundary.timing and not boundary.timed_out and not boundary.pair_closed
+    timer.read_timeout = 10
+    assert not timer.cycle().timing
+    assert run_until_ended(timer, 4) == 30
+
+
+def test_many_time_outs_end_at_one_boundary_in_context_order():
+    timer = model.ReadTimer(300)
+    for tag in reversed(range(model.CONTEXTS)):
+        timer.cycle(read=tag)
+    ended = []
+    for _ in range(1000):
+        ended += timer.cycle().ended
+    assert ended == list(range(model.CONTEXTS))
+
+
+def test_pair_closed_at_its_second_timing_boundary():
+    timer = model.ReadTimer(4)
+    timer.begin_pair()
+    closes = [timer.cycle().pair_closed for _ in range(12)]
+    assert closes.index(True) == 7
+    assert not timer.pair_open
+
+
+@pytest.mark.parametrize("drain, busy", [(True, False), (False, True)])
+def test_pair_kept_open_in_the_drain_or_behind_a_transfer(drain, busy):
+    timer = model.ReadTimer(4)
+    timer.begin_pair(drain=drain)
+    assert not any(timer.cycle(buffer_busy=busy).pair_closed for _ in range(40))
+    assert timer.pair_open
+
+
+def test_core_reset_clears_the_time_outs():
+    timer = model.ReadTimer(4)
+    timer.cycle(read=1)
+    for _ in range(8):
+        timer.cycle()
+    assert timer.state[1] == model.TIMED_OUT
+    timer.read_timeout = 6
+    timer.reset()
+    assert timer.state[1] == model.IDLE and timer.interval == 6 and timer.count == 0
+    assert not any(timer.cycle().ended for _ in range(30))
