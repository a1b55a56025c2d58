# review findings with their fixes undone
[[fault]]
name = "r1_close_without_padding"
patch = "tests/cases/faults/r1_close_without_padding.patch"
fails = "bench:run/test=padding+key_slots+bank_close"

[[fault]]
name = "r2_done_on_last_beat"
patch = "tests/cases/faults/r2_done_on_last_beat.patch"
fails = "bench:run/test=padding+key_slots+bank_close"

[[fault]]
name = "r3_first_lane_zero"
patch = "tests/cases/faults/r3_first_lane_zero.patch"
fails = "bench:run/test=fragments"

[[fault]]
name = "r6_burst_status_kept"
patch = "tests/cases/faults/r6_burst_status_kept.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "r7_read_hold_reset"
patch = "tests/cases/faults/r7_read_hold_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "r8_ring_rresp_dropped"
patch = "tests/cases/faults/r8_ring_rresp_dropped.patch"
fails = "bench:run/test=errors"

[[fault]]
name = "r9_count_not_stopped"
patch = "tests/cases/faults/r9_count_not_stopped.patch"
fails = "bench:run/test=ar_rate+count_wrap"

[[fault]]
name = "s1_core_waits_for_idle"
patch = "tests/cases/faults/s1_core_waits_for_idle.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "s3_commit_not_refused"
patch = "tests/cases/faults/s3_commit_not_refused.patch"
fails = "bench:run/test=context+poll+ctx_reset"

[[fault]]
name = "s4_fetch_past_posted"
patch = "tests/cases/faults/s4_fetch_past_posted.patch"
fails = "bench:run/test=stop+stop_open+enable_error+idle_close"

[[fault]]
name = "c3_block_reserved_bits"
patch = "tests/cases/faults/c3_block_reserved_bits.patch"
fails = "bench:run/test=errors"

[[fault]]
name = "c3_fragment_past_top"
patch = "tests/cases/faults/c3_fragment_past_top.patch"
fails = "bench:run/test=errors"

[[fault]]
name = "c4_fragment_taken_late"
patch = "tests/cases/faults/c4_fragment_taken_late.patch"
fails = "bench:run/test=ar_rate+count_wrap"

# corrupted reference vectors
[[fault]]
name = "model_aes_vector"
patch = "tests/cases/faults/model_aes_vector.patch"
command = "make model-check"
says = "FAIL aes vector 2"

[[fault]]
name = "model_eea2_vector"
patch = "tests/cases/faults/model_eea2_vector.patch"
command = "make model-check"
says = "FAIL eea2 set 3 length 310"

# key store fault that the bench's six rows in flight never reach
[[fault]]
name = "key_store_slot_refilled"
patch = "tests/cases/faults/key_store_slot_refilled.patch"
command = "make check-key-store"
says = "took slot 6, held by command"

[[fault]]
name = "key_store_slot_refilled_bench"
patch = "tests/cases/faults/key_store_slot_refilled.patch"
fails = "bench:run/test=padding+key_slots+bank_close"

# poll bit with the RLC form or the record it belongs to undone
[[fault]]
name = "poll_set_for_um"
patch = "tests/cases/faults/poll_set_for_um.patch"
fails = "bench:run/test=context+poll+ctx_reset"

[[fault]]
name = "poll_wrong_bit"
patch = "tests/cases/faults/poll_wrong_bit.patch"
fails = "bench:run/test=context+poll+ctx_reset"

[[fault]]
name = "poll_from_parse"
patch = "tests/cases/faults/poll_from_parse.patch"
fails = "bench:run/test=context+poll+ctx_reset"

# release 2.1's context commit refusal and its revision, undone in the RTL
[[fault]]
name = "ctx_stale_ignored"
patch = "tests/cases/faults/ctx_stale_ignored.patch"
fails = "bench:run/test=context+poll+ctx_reset"

[[fault]]
name = "id_release_2_0"
patch = "tests/cases/faults/id_release_2_0.patch"
fails = "bench:run/test=context+poll+ctx_reset"

# release 2.2's repairs of STATUS and of the error stop, each undone
[[fault]]
name = "idle_registered"
patch = "tests/cases/faults/idle_registered.patch"
fails = "bench:run/test=stop+stop_open+enable_error+idle_close"

[[fault]]
name = "enable_meets_error"
patch = "tests/cases/faults/enable_meets_error.patch"
fails = "bench:run/test=stop+stop_open+enable_error+idle_close"

[[fault]]
name = "idle_open_block"
patch = "tests/cases/faults/idle_open_block.patch"
fails = "bench:run/test=stop+stop_open+enable_error+idle_close"

# a hand-off slot's last flag when a block closes in the beat that opens the next output bank
[[fault]]
name = "close_slot_last"
patch = "tests/cases/faults/close_slot_last.patch"
fails = "bench:run/test=padding+key_slots+bank_close"
