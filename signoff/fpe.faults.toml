# planted failing cases of the high-severity design review findings
[[fault]]
name = "review_01_drain_in_lockstep"
patch = "signoff/faults/review_01_drain_in_lockstep.patch"
fails = "bench:run/case=single"

[[fault]]
name = "review_02_no_admission_window"
patch = "signoff/faults/review_02_no_admission_window.patch"
fails = "bench:run/case=workload"

[[fault]]
name = "review_03_one_configuration_set"
patch = "signoff/faults/review_03_one_configuration_set.patch"
fails = "bench:run/case=config_change"

[[fault]]
name = "review_04_fixed_store_shifts"
patch = "signoff/faults/review_04_fixed_store_shifts.patch"
fails = "bench:run/case=workload"

[[fault]]
name = "review_05_packet_count_restarts"
patch = "signoff/faults/review_05_packet_count_restarts.patch"
fails = "bench:run/case=reset_core_input"

[[fault]]
name = "review_06_in_ready_not_gated"
patch = "signoff/faults/review_06_in_ready_not_gated.patch"
fails = "bench:run/case=reset_core_input"

[[fault]]
name = "review_06_reset_not_in_gate_enables"
patch = "signoff/faults/review_06_reset_not_in_gate_enables.patch"
fails = "bench:run/case=reset_core_drain"

# Findings 7, 18 and 22 have no entry. Their failing cases are a clock tree of RVT cells from
# the corner, global-routing trials that read the constraints after routing, and an insertion
# estimate over the gate at which detailed routing starts. Each exists only in a clock tree or
# a routed layout, which a fault run does not build, and the own clock report of the routed
# layout judges all three.

[[fault]]
name = "review_11_core_reset_not_synchronized"
patch = "signoff/faults/review_11_core_reset_not_synchronized.patch"
fails = "bench:run/case=reset_core_input"

[[fault]]
name = "review_12_fixed_pass1_shift"
patch = "signoff/faults/review_12_fixed_pass1_shift.patch"
fails = "bench:run/case=snr_corner"

# The packets run resets the core before the parser has taken a payload beat of the cut
# configuration packet, so it passes on this fault. The reset_config case resets after six.
[[fault]]
name = "review_13_staging_per_beat"
patch = "signoff/faults/review_13_staging_per_beat.patch"
command = "tests/gaps/run.sh bench"
says = "GAPS FAIL case=reset_config"

# No bench run fills the pair queue with the low-bits map in the RTL, so the finding is planted
# in the schedule model, whose drain wait tests cover it.
[[fault]]
name = "review_14_low_bits_bank_model"
patch = "signoff/faults/review_14_low_bits_bank_model.patch"
command = "python3 -m pytest -q model/tests/test_schedule.py -k drain_waits"
says = "failed"

# gaps closed by tests/gaps and tests/xcheck
[[fault]]
name = "fifo_flush_hold"
patch = "signoff/faults/fifo_flush_hold.patch"
command = "tests/gaps/run.sh fifo"
says = "GAPS FAIL"

[[fault]]
name = "queue_count_reset"
patch = "signoff/faults/queue_count_reset.patch"
command = "tests/gaps/run.sh bench"
says = "GAPS FAIL case=reset_queue"

[[fault]]
name = "scale_largest_reset"
patch = "signoff/faults/scale_largest_reset.patch"
command = "tests/gaps/run.sh bench"
says = "GAPS FAIL case=reset_queue"

[[fault]]
name = "xcheck_drain_room_reset"
patch = "signoff/faults/xcheck_drain_room_reset.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL"
