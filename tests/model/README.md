# Model unit tests

The tests check the reference model against the data formats (section 3) and
the reference model section (section 9) of the specification, through the
model's documented calls only. They run from the repository root:

    python3 -m pytest -q tests/model

Each test imports its module inside the test, so a module that is missing
makes its own tests fail and leaves the others running.

## Stated bounds

The bounds are listed below. The two SQNR bounds are the FFT section's
figures (74.0 dB and 65.0 dB, made on its own windows) less 0.2 dB, because
the windows here are drawn from other seeds. The gain step is the estimator
section's assumed figure. The other bounds are set by these tests.

| Bound | Value | Test |
|---|---|---|
| FFT bit-exact model against its twin, 64 QPSK OFDM windows at -12 dBFS | at least 73.8 dB | test_fft.py |
| FFT bit-exact model against its twin, 16 tones at -21 dBFS, frequency 100.3 | at least 64.8 dB | test_fft.py |
| FFT bit-exact model against numpy.fft / 32, 64-QAM OFDM windows at -18 dBFS | at least 67.5 dB | test_fft.py |
| FFT bit-exact model against its twin, largest difference at -12 dBFS | at most 10 LSB | test_fft.py |
| FFT bit-exact model against its twin, OFDM at -12 dBFS with a tone at -10 dBFS on carrier +203, carriers more than 4 bins from the tone off by a tenth of the carrier rms | none | test_fft.py |
| Estimator Z / W against the transmitted value on a flat channel | within 0.01 | test_estimator.py |
| Gain code step (power gain relative to code 20 hex) | 1 dB | test_estimator.py, test_combiner.py |
| Combined equalised value against the level u on a flat channel | within 0.05 of 2^m | test_combiner.py |
| Soft values with different gain codes (bit-exact), differing by one | at most 1 % | test_combiner.py |
| Image rejection over the last 5 of 40 symbols, 1 dB and 3 degrees, DC of 64 and -64 LSB | above 40 dB | test_frontend.py |
| DC estimate after 40 symbols against 64 and -64 LSB | within 4 LSB (64 in 1/16 LSB) | test_frontend.py |
| Front end against its twin, unsaturated samples, largest and rms difference | below 12 and 2 LSB | test_frontend.py |
| Mean pilot_snr against the pilot SNR (carrier SNR plus 1.55 dB), 8 symbols at 12 and 24 dB | within 1 dB | test_quality.py |
| log_code against log2 | within 0.03 | test_quality.py |
| AGC reading against 10 log10(2^24 / S), above the floor | within 0.11 dB | test_agc.py |
| AGC closed loop, code after a level step of plus or minus 20 dB | within one code of the step, within three symbols | test_agc.py |

## Failure on bad input

Every test was run once against a model whose output had been corrupted on
purpose, and failed. The corruptions were applied from outside the model by
wrapping its calls, and none is kept in the repository. The table lists the
bad input that each test was given.

| Test | Bad input |
|---|---|
| test_plan::test_bitrev_and_position_bins | bitrev(5) off by one bit, and two entries of POSITION_BINS swapped |
| test_plan::test_freq_of_bin | bin 512 reported as frequency +512 |
| test_plan::test_pilot_frequencies | first pilot frequency -401 |
| test_plan::test_pilots_fill_the_first_128_positions | bin 4 reported as a pilot |
| test_plan::test_pilot_values_follow_prbs9 | sign of pilot 17 flipped |
| test_plan::test_data_positions_in_output_order | two data positions swapped |
| test_plan::test_active_positions | one active position replaced by position 0 |
| test_qam::test_bits_per_axis | 64-QAM reported with 2 bits per axis |
| test_qam::test_axis_bits_follow_metric_rule | bits 1 and up of level +1 inverted |
| test_qam::test_sixteen_qam_example | same as above |
| test_qam::test_neighbours_differ_in_one_bit | same as above |
| test_qam::test_map_bits_places_both_axes | I and Q exchanged |
| test_tx::test_symbol_lengths | last sample removed |
| test_tx::test_guard_is_cyclic_prefix | one guard sample of symbol 1 changed by 0.01 |
| test_tx::test_body_carries_the_carriers | one body sample of symbol 0 changed by 0.01 |
| test_tx::test_pilots_at_full_axis_range | pilot at bin 8 of symbol 0 negated |
| test_tx::test_data_levels_and_nulls | carrier at bin 1 scaled by 1.0001 |
| test_tx::test_bits_per_symbol | one bit dropped from every symbol |
| test_tx::test_unit_rms | samples scaled by 1.05 |
| test_tx::test_seed_decides_everything | seed ignored |
| test_channel::test_codes_are_12_bit | branch 0 I codes raised by one LSB |
| test_channel::test_clipping_at_full_scale | I codes clipped at plus and minus 2040 |
| test_channel::test_branch_gain | branch 1 scaled by 1.03 |
| test_channel::test_integer_delay_shifts_the_stream | branch 2 delayed by one more sample |
| test_channel::test_dc_offset | branch 1 I raised by one more LSB |
| test_channel::test_whole_bin_offset_moves_the_spectrum | offset run rotated by one more bin |
| test_channel::test_noise_is_seeded | branch 0 I replaced by a constant |
| test_channel::test_carrier_drift_is_a_quadratic_phase | drift phase of the opposite sign |
| test_channel::test_zero_drift_adds_nothing | drift term applied at 0.01 bin per ms when cfo_drift is 0 |
| test_channel::test_branch_offset_adds_to_the_channel_offset | branch offset multiplied by 0 |
| test_fft::test_float_twin_scale_and_order | twin scaled by 1.001 |
| test_fft::test_tone_lands_at_its_position | output order reversed |
| test_fft::test_fixed_outputs_fit_18_bits | outputs multiplied by 4 |
| test_fft::test_sqnr_with_ofdm | uniform noise of plus and minus 6 LSB added |
| test_fft::test_sqnr_with_a_small_tone | same as above |
| test_fft::test_fixed_close_to_numpy | same as above |
| test_fft::test_fixed_stays_near_its_twin | output 77 raised by 20 LSB |
| test_fft::test_strong_tone_hits_only_its_own_carriers | stage 8 at 18 bits, which hits carrier -309 |
| test_fft::test_tone_check_catches_an_18_bit_stage_8 | stage 8 at 19 bits, which hits no carrier |
| test_framer::test_header_and_length | length word raised by one |
| test_framer::test_payload_packs_four_soft_values_per_word | one payload bit flipped |
| test_framer::test_guard_bit | guard bit inverted |
| test_framer::test_trailer | branch 1 trailer word set to FFFE hex |
| test_framer::test_crc_is_zlib_crc32 | last CRC bit flipped |
| test_framer::test_crc_of_known_words | CRC taken over the words in reverse order |
| test_frames::test_fill_words_inside_a_frame | decoder that keeps fill words as frame words |
| test_frames::test_bad_crc_is_rejected | frame check that finds nothing |
| test_frames::test_nonzero_fill_is_rejected | decoder and frame check that report nothing |
| test_frames::test_frame_cut_short_is_rejected | same as above |
| test_frames::test_checker_fails_on_missing_files | checker command replaced by one that exits 0 |
| test_frames::test_combiner_reset_cut_is_accepted_in_its_window | the complemented CRC never recognised |
| test_frames::test_transmitter_reset_cut_is_accepted_in_its_window | the form without a CRC taken by no reset |
| test_frames::test_cut_outside_every_reset_window_is_rejected | the reset window ignored |
| test_frames::test_cut_of_the_wrong_form_is_rejected | the form ignored, every cut taken by the reset listed |
| test_frames::test_cut_with_a_good_crc_is_rejected | same as above |
| test_frames::test_second_cut_in_one_reset_window_is_rejected | a reset window kept open after its first cut |
| test_frames::test_complemented_crc_must_lead_into_the_next_frame | fill words allowed between the complemented CRC and the next frame |
| test_frames::test_reset_windows_come_from_the_reset_writes | every RESET bit taken as the domain's |
| test_estimator::test_record_order | first two records swapped |
| test_estimator::test_z_over_w_recovers_the_levels | w of record 300 raised by 5 % |
| test_estimator::test_fields_fit_the_record | w of record 0 set to 2^18 |
| test_estimator::test_gain_code_rescales_to_the_input | z_re raised by 2 % for codes other than 20 hex |
| test_dc_erasure::test_word_within_a_sixteenth_above_a_bin | the range -m - 2 to -m + 1 at every fraction, and carrier 0 kept in the list |
| test_dc_erasure::test_word_within_a_sixteenth_below_a_bin | same as above |
| test_dc_erasure::test_two_carriers_either_side_between_bins | the rule of 48d39a4 (carriers within 3/4 bin by word bits 13:12), the range -m - 3 to -m + 2, the fraction read from word bits 13:11, and carrier 0 kept in the list |
| test_dc_erasure::test_null_is_never_erased | the rule of 48d39a4, the range -m - 3 to -m + 2, the range at every fraction, and carrier 0 kept in the list |
| test_dc_erasure::test_sixteenth_boundaries | the rule of 48d39a4, the range -m - 3 to -m + 2, the range at every fraction, carrier 0 kept in the list, and the fraction read from word bits 13:11 |
| test_dc_erasure::test_quarter_boundaries_change_nothing | the rule of 48d39a4 |
| test_dc_erasure::test_negative_and_positive_offsets | the rule of 48d39a4, the range -m - 3 to -m + 2, the range at every fraction, and carrier 0 kept in the list |
| test_dc_erasure::test_every_carrier_within_two_bins_unless_near_a_bin | same as test_sixteenth_boundaries |
| test_dc_erasure::test_records_of_erased_carriers_are_zero | the list ignored by the records, and carrier 0 kept in the list |
| test_combiner::test_offsets_within_48_samples_are_combined | mask forced to F hex |
| test_combiner::test_admission_counts_from_the_earliest_branch | same as above |
| test_combiner::test_flat_channel_recovers_levels_and_bits | soft value 5 negated |
| test_combiner::test_counter_and_trailer | counter forced to 0, and first carrier of branch 0 set to 0 |
| test_combiner::test_gain_codes_give_the_same_result | every 50th soft value zeroed when branch 1 has another gain code |
| test_frontend::test_correction_arithmetic | rounding constant 2^10 instead of 2^11 |
| test_frontend::test_gear_steps | first gear held for 1,024 updates |
| test_frontend::test_image_rejection_of_ideal_terms | sign of the phase imbalance inverted |
| test_frontend::test_terms_converge_on_imbalance_and_dc | every term step negated |
| test_frontend::test_no_update_without_signal | difference floor set to 0 |
| test_frontend::test_freeze_and_zero | settings ignored |
| test_frontend::test_twin_follows_the_terms | twin given zero terms |
| test_quality::test_quality_fails_a_misplaced_window | quality test taken from the magnitude check (pilot_good) |
| test_quality::test_pilot_snr_tracks_the_noise | SNR_OFFSET set to 0 |
| test_quality::test_empty_symbol | flagged branches combined like the others (mask F hex) |
| test_quality::test_interferer_saturates_fft_output | FFT saturation replaced by an 18-bit wrap |
| test_quality::test_saturation_check_sees_a_wrap | its own wrapped input, kept in the test |
| test_quality::test_channel_tone_level_and_bin | tone placed one bin higher |
| test_frames::test_empty_frame_matches_a_failing_group | failing branches left out of the model's admission, and the final mask taken from a trailing empty frame |
| test_agc::test_level_follows_power | F[7] raised by 2 |
| test_agc::test_floor | floor at 2^5 instead of 2^6 |
| test_agc::test_step_rule | dead band of 1.5 dB |
| test_agc::test_code_range | lowest code 19 |
| test_agc::test_generated_tables_match_the_model | D[10] raised by one in the model |
| test_agc::test_level_steps_settle_in_two_symbols | every step limited to one code |
| test_agc::test_codes_load_before_each_boundary_and_land_in_the_guard | codes loaded 80 samples before the boundary |
| test_guard::test_low_snr_branch_is_not_restarted | the timing model of fff72fb (window part normalised by P, every failure a bad symbol) |
| test_guard::test_off_bin_tone_keeps_the_branch | same as above |
| test_guard::test_jump_of_128_under_a_whole_bin_tone | same as above |
| test_window_reference::test_reference_energy_over_64_pairs[64-early] | the model of 27e50db (Q of symbol 14 after the early slip 7,342 against 15,434), reference pairs from b(k) + 945, and copies from b(k) - 79 |
| test_window_reference::test_reference_energy_over_64_pairs[64-late] | reference pairs from b(k) + 945, copies from b(k) - 79, and the pass decision of the window part inverted |
| test_window_reference::test_reference_energy_over_64_pairs[64-none] | same as above |
| test_window_reference::test_reference_energy_over_64_pairs[128-early] | same as above |
| test_window_reference::test_reference_energy_over_64_pairs[128-late] | same as above |
| test_window_reference::test_reference_energy_over_64_pairs[128-none] | same as above |
| test_window_reference::test_early_slip_symbol_near_the_limit_is_combined | the model of 27e50db (symbol 14 not combined, u = 0.6291 by its Q of 7,338 against 0.2992 by the full Q of 15,430), and reference pairs from b(k) + 945 |
| test_review_update::test_offset_beside_a_half_bin_keeps_lock | the branch run at +0.5 bin in place of +0.49 (2 losses, track entered at +0.606 bin) |
| test_review_update::test_half_bin_offset_keeps_lock | the model of commit 32fbdbb, without the wrap of the fractional loop's error (review row R85) |
| test_pilot_restart::test_third_failure_restarts_at_its_judgement | restart limit of 4, and the restart taken one sample after b(k+3) |
| test_pilot_restart::test_second_failure_does_not_restart | restart limit of 2 |
| test_pilot_restart::test_failures_split_by_a_pass | count not returned to 0 by a passing symbol |
| test_pilot_restart::test_missing_results_count_as_failures | a missing result taken as a pass |
| test_pilot_restart::test_long_run_of_failures_restarts_once_per_three | restart limit of 4 |
| test_pilot_restart::test_untracked_failures_do_not_count | failures of untracked symbols after the search counted |
| test_pilot_restart::test_first_three_tracked_failures_restart | restart limit of 4 |
| test_pilot_restart::test_search_failures_keep_the_search | failures of every symbol counted, search symbols too |
| test_pilot_restart::test_third_result_at_the_deadline | result read at b(k+2) + 95 and at b(k+2) + 97 |
| test_pilot_restart::test_any_restart_clears_the_pilot_count | count kept through a restart and through untracked symbols |
| test_pilot_restart::test_pass_clears_the_count | same as test_failures_split_by_a_pass |
| test_pilot_restart::test_weak_guards_restart_on_the_bad_count | restart limit of 4 |
| test_pilot_restart::test_counts_kept_apart | the timing model of d3fd626 (one count for the peak part and the pilot test), and a restart limit of 4 for the three cases that restart |
| test_pilot_restart::test_pilot_good_is_the_quality_test | the estimator model of d3fd626 (pilot_good from mag(C)) |
| test_pilot_restart::test_jump_of_29_late_restarts_and_tracks_again | the timing and estimator models of d3fd626 |
| test_pilot_restart::test_healthy_qpsk_branch_at_5_db_keeps_track | every symbol that the window part leaves out counted as a pilot failure |
| test_pilot_restart::test_jump_of_16_late_keeps_track | quality test raised to 2 Re(C) > 1.5 P |
| test_correlator_scale::test_first_reading_after_reset_is_unscaled | scale 1 after reset |
| test_correlator_scale::test_scale_restart_at_n_plus_16 | the model without the scale, and the scale restart at n + 17 |
| test_correlator_scale::test_first_block_after_reset_is_read_in_manual_mode | the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_first_block_after_reset_is_not_read_in_automatic_mode | scale readings taken in automatic mode |
| test_correlator_scale::test_mode_at_sample_511_decides_the_first_reading | the first block of an epoch left out of the scale reading, and scale readings taken in automatic mode (both on the file before 9f75402), and the scale restart kept in automatic mode (case in automatic mode from 512) |
| test_correlator_scale::test_scale_restart_in_automatic_mode_is_dropped | the scale restart kept in automatic mode (at s = 0) |
| test_correlator_scale::test_first_block_of_a_later_epoch_is_read | the first block of an epoch left out of the scale reading, and only the first block read |
| test_correlator_scale::test_first_block_after_a_discontinuity_is_read | the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_branch_weak_at_reset_restarts_at_0_in_automatic_mode | the first block of an epoch left out of the scale reading, and scale readings taken in automatic mode |
| test_correlator_scale::test_branch_at_code_20_switched_to_automatic_mode_after_its_scale_restart | the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_restated_table | the test's own restated rule with the rescaling band up to m = 15 |
| test_correlator_scale::test_octave_table | the model without the scale, and m = 17 taken into the rescaling band |
| test_correlator_scale::test_rounding_half_up_and_arithmetic_shift | r taken as (fe x 2^s) >> 8, without the rounding constant |
| test_correlator_scale::test_saturation_at_127 | r saturated to -128 .. 128 |
| test_correlator_scale::test_manual_readings_are_at_the_scale | the model without the scale, r without the rounding constant, and r saturated to -128 .. 128 |
| test_correlator_scale::test_level_below_full_scale_is_l_plus_96_s | the tables D and F made with 10.1 log10(2) per octave |
| test_correlator_scale::test_steady_input_is_rescaled_once | the model without the scale (octaves 4 to 16), scale 1 after reset (octaves 17 to 22), and the first block of an epoch left out of the scale reading (octaves 4 to 16) |
| test_correlator_scale::test_arrival_at_the_nominal_level_costs_one_restart | the model without the scale, r saturated to -128 .. 128, and the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_clipped_sum_goes_to_0_and_rises_again | the model without the scale, and the scale restart at n + 17 |
| test_correlator_scale::test_discontinuity_restart_keeps_the_scale | scale 0 after every restart in manual mode that is not a scale restart |
| test_correlator_scale::test_reading_abandoned_by_a_restart_at_or_after_n | a pending scale restart kept through another restart (flag at n to n + 15) |
| test_correlator_scale::test_automatic_mode_keeps_scale_0 | scale readings taken in automatic mode, and a restart at every change to automatic mode |
| test_correlator_scale::test_mode_at_the_last_sample_decides_the_reading | the model without the scale, and scale readings taken in automatic mode |
| test_correlator_scale::test_change_to_automatic_mode_with_s_0_does_not_restart | a restart at every change to automatic mode |
| test_correlator_scale::test_change_to_automatic_mode_with_s_above_0_restarts | the model without the scale, and the scale kept through a restart in automatic mode |
| test_correlator_scale::test_change_back_to_manual_keeps_scale_0 | the model without the scale, and the scale kept through a restart in automatic mode |
| test_correlator_scale::test_scale_restart_dropped_when_automatic_mode_is_in_force_at_n_plus_16 | the scale restart kept in automatic mode (every case), and a dropped scale restart held until manual mode returns (cases undone at n + 17) |
| test_correlator_scale::test_change_to_automatic_mode_at_n_plus_17_follows_the_scale_restart | no restart on a change to automatic mode with s above 0 |
| test_correlator_scale::test_dropped_scale_restart_never_fires_after_a_return_to_manual_mode | the scale restart kept in automatic mode, and a dropped scale restart held until manual mode returns |
| test_correlator_scale::test_change_to_automatic_mode_after_a_reading_at_s_above_0_restarts_at_once | no restart on a change to automatic mode with s above 0 |
| test_correlator_scale::test_branch_at_code_20_is_rescaled_and_tracks | the model without the scale, r without the rounding constant, and the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_change_to_automatic_mode_while_tracking | the model without the scale, scale readings taken in automatic mode, and the first block of an epoch left out of the scale reading |
| test_correlator_scale::test_lock_loss_in_manual_mode_keeps_the_scale | the model without the scale, and scale 0 after every restart in manual mode that is not a scale restart |
| test_correlator_scale::test_scale_does_not_follow_the_level_within_an_epoch | scale readings taken from the blocks of search and track as well |
| test_correlator_scale::test_automatic_branch_reads_unscaled_samples | scale readings taken in automatic mode |
| test_pull_in::test_search_moves[G-both_early_3] | no pull-in, and the segment and its copies two samples later (G is 128 and 64 in this row and the ones below, and both failed alike) |
| test_pull_in::test_search_moves[G-both_early_2] | no pull-in, and a least early distance of 3 |
| test_pull_in::test_search_moves[G-nearer_of_two] | the farther of the two peaks taken, a least early distance of 1, TAIL_MOVE of 3, and a window past its body moving the boundary after a move |
| test_pull_in::test_search_moves[G-nearer_inside] | no pull-in, a least early distance of 3, the farther of the two peaks taken, and a(k-1) taken as 0 once it has moved a boundary |
| test_pull_in::test_search_moves[G-second_early] | one strong early peak moving the boundary by its own distance (b(3) moved by -3), and no pull-in |
| test_pull_in::test_search_moves[G-first_early] | one strong early peak moving the boundary by its own distance (b(4) moved by -3), and no pull-in |
| test_pull_in::test_search_moves[G-early_by_1] | one strong early peak moving the boundary by its own distance, and a least early distance of 1 (b(3) moved by -1) |
| test_pull_in::test_search_moves[G-late_by_3] | late peaks taken as well, so that two late peaks move the boundary late by the nearer |
| test_pull_in::test_search_moves[G-weak_first] | one strong early peak moving the boundary by its own distance, no pull-in, and no M >= 0 gate |
| test_pull_in::test_search_moves[G-weak_second] | one strong early peak moving the boundary by its own distance, no pull-in, and no M >= 0 gate |
| test_pull_in::test_search_moves[G-largest_twice] | no pull-in, a(k-1) taken as 0 once it has moved a boundary, and a pull-in not counted as a move before a window past its body |
| test_pull_in::test_filter_keeps_the_measurements_of_a_move[G] | no pull-in, e cleared at a move of the search, and a(k-1) taken as 0 once it has moved a boundary |
| test_pull_in::test_three_largest_moves[G] | no pull-in, e cleared at a move of the search, a(k-1) taken as 0 once it has moved a boundary, and a window past its body moving the boundary after a move |
| test_pull_in::test_late_acquisition_restart_limit[G-17] | no pull-in, e cleared at a move of the search, and the segment and its copies one sample later |
| test_pull_in::test_late_acquisition_restart_limit[G-18] | a least early distance of 3, the farther of the two peaks taken, and the segment and its copies one sample earlier |
| test_pull_in::test_track_state_only_slips[G] | one strong early peak moving the boundary by its own distance (b(5) moved by -3), and the pull-in applied in track as well |
| test_tail_compare::test_window_past_its_body[G-E-past], past 1 to 9 | TAIL_MOVE of 3, the segment and its copies 4 samples earlier, a window past its body moving the boundary after a move, and the guard result not failed by the tail compare (G is 128 and 64 in this row and the ones below, and both failed alike) |
| test_tail_compare::test_window_past_its_body[G-E-past], past 5 to 9 | H over the first 12 pairs, and at 8 and 9 H over the first 9 pairs |
| test_tail_compare::test_window_past_its_body[G-E-past], past 6, 8 and 9 | the model of 82d2f19 |
| test_tail_compare::test_window_past_its_body[G-E-past], past -1 and 0 | the segment and its copies two samples later, and at E = 4 the pull-in applied in track as well |
| test_tail_compare::test_window_beyond_the_tail_compare[G] | U - 4 H in place of U - 8 H, H left out of the tail compare, H over the first 9 pairs, TAIL_FLOOR of 64, the model of 82d2f19, and TAIL_MOVE of 3 |
| test_tail_compare::test_tail_threshold[G-last_pair_64], [G-copy_64] | TAIL_FLOOR of 64, and TAIL_MOVE of 3 |
| test_tail_compare::test_tail_threshold[G-last_pair_63], [G-copy_63] | TAIL_FLOOR of 62, and the model of 82d2f19 |
| test_tail_compare::test_tail_threshold[G-head_and_tail_64], [G-first_tail_pair] | H over the first 9 pairs, TAIL_FLOOR of 64, and the model of 82d2f19 |
| test_tail_compare::test_tail_threshold[G-head_and_tail_63] | U - 4 H and U - 7 H in place of U - 8 H, H left out, and TAIL_FLOOR of 62 |
| test_tail_compare::test_tail_threshold[G-first_copy] | U - 7 H in place of U - 8 H, TAIL_FLOOR of 62, and the copies alone one sample later |
| test_tail_compare::test_tail_threshold[G-last_copy] | the copies alone one sample earlier, and TAIL_FLOOR of 64 |
| test_tail_compare::test_tail_threshold[G-last_head_pair] | H left out, and the segment and its copies one sample earlier |
| test_tail_compare::test_tail_threshold[G-before_the_segment] | the segment and its copies one sample earlier, and TAIL_FLOOR of 64 |
| test_tail_compare::test_tail_threshold[G-after_the_window] | the segment and its copies one sample later |
| test_tail_compare::test_move_in_search[G-tail_alone] | TAIL_MOVE of 3, TAIL_FLOOR of 64, and a window past its body moving the boundary after a move |
| test_tail_compare::test_move_in_search[G-far_tail_alone] | H over the first 9 pairs, the model of 82d2f19, a window past its body moving the boundary after a move, and a pull-in not counted as a move before a window past its body |
| test_tail_compare::test_move_in_search[G-tail_over_pull_in], [G-symbol_3] | the farther of the two peaks taken, and TAIL_MOVE of 3 |
| test_tail_compare::test_move_in_search[G-pull_in_over_tail], [G-symbol_0_largest] | the move of 4 in place of a larger pull-in |
| test_tail_compare::test_move_in_search[G-after_pull_in], [G-symbol_3_pull_in] | a pull-in not counted as a move before a window past its body, and a window past its body moving the boundary after a move |
| test_tail_compare::test_move_in_place_of_a_slip[G] | a replaced slip leaving e as it was, and e cleared at a move in track |
| test_tail_compare::test_window_past_its_body[G-0-past] | the model of 4ae20ab (window at b + G - E), and EARLY_LEAST of 1 and of 3; at past 1, 5, 6 and 9 also the copies of the window part placed by the written E |
| test_tail_compare::test_tail_threshold[G-name], the six cases past the body | the model of 4ae20ab (late error taken whole), and LATE_LIMIT of 1, 2 and 4 |
| test_window_placement::test_window_start[G-E-source], E of 0 and 1 | the model of 4ae20ab, and EARLY_LEAST of 1 and of 3 |
| test_window_placement::test_window_start[G-2-source] | EARLY_LEAST of 3 |
| test_window_placement::test_window_start[G-E-source], E of 3 and 4 | every window placed one sample later |
| test_window_placement::test_window_start[G-E-source], E of 5 to 7 | E not limited to 4 |
| test_window_placement::test_early_change_at_a_boundary[G-4_to_0-at], [G-1_to_5-at] | the model of 4ae20ab, EARLY_LEAST of 1 and of 3, and E read from the configuration alone |
| test_window_placement::test_early_change_at_a_boundary[G-7_to_3-at] | E not limited to 4, and E read from the configuration alone |
| test_window_placement::test_one_late_peak[G-3] | LATE_LIMIT of 1 and of 2 |
| test_window_placement::test_one_late_peak[G-late], late of 4, 5 and 8 | the model of 4ae20ab, and LATE_LIMIT of 1, 2 and 4 |
| test_window_placement::test_late_peak_in_search[G] | the model of 4ae20ab, LATE_LIMIT of 1, 2 and 4, and the limit applied in track alone |
| test_window_placement::test_early_peak_taken_whole[G] | early errors limited to -3 as well |
| test_window_placement::test_steady_late_error_slips[G] | LATE_LIMIT of 1 |
| test_window_placement::test_drift_is_followed[G] | LATE_LIMIT of 1 and of 2 |

The correlator scale tests were run against the model of commit f982748,
which has no scale, and against a scratch copy of the model with the scale
added from the specification (Timing, section 4.3.2.1), given one of the
faults above at a time. Neither copy is kept. The first section of
test_correlator_scale.py restates the scale rule from that section, and
every expected restart and block sum comes from the restatement, not from
the model.

Commit 9891fa5 amended that section so that the first acquisition block of
an epoch is read for the scale too. The restatement reads it, and a scale
restart that falls in automatic mode takes s = 0 by the section's restart
table. An empty first block is now a reading below the floor, so the cases
that are about the later blocks fill the first block with a sum of 2^18,
which keeps every scale, and keep their expected figures. The steady-input
and arrival cases carry their input into the first block, and the branch
at code 20 expects its scale restart at sample 527 (epoch 559). The test
of the first block not being read was replaced by the tests of the first
block listed above.

The file then held 82 tests. `python3 -m pytest -q
tests/model/test_correlator_scale.py` gave the counts below. The three
faulty models were scratch copies of the model of 9891fa5 with one change
each in the end of Agc.step (model/cofdm/agc.py), and none is kept.

| Model | Failed | Passed |
|---|---|---|
| 9891fa5, the file before the amendment (70 tests) | 64 | 6 |
| 9891fa5 | 0 | 82 |
| 9891fa5, first block of an epoch left out of the scale reading | 27 | 55 |
| 9891fa5, scale readings taken in automatic mode | 16 | 66 |
| 9891fa5, only the first block of an epoch read | 36 | 46 |

With the first block left out, 11 of the 13 new tests failed, and the two
that passed (automatic mode at sample 511) failed with the readings taken
in automatic mode. The other faults of the table were applied to the file
before the amendment and were not run again on the cases changed here.

Commit 9f75402 amended the section again, so that a scale restart that
would fall in automatic mode is dropped and the epoch runs on at s = 0.
The restatement drops such a restart, the case in manual mode at 511 with
automatic mode from 512 expects no restart, and
test_scale_restart_in_automatic_mode_takes_scale_0 became
test_scale_restart_in_automatic_mode_is_dropped. The four tests of the
drop's edges listed above were added. In the case in manual mode at 511
the reading is still taken, but it is no longer seen, because its restart
is dropped.

A change to automatic mode that is undone before n + 16 is not tested,
because the section gives two answers for it. The restart would fall in
manual mode and so take place at n + 16 at s', while the change to
automatic mode has come into force between n and n + 16, which the section
names as the case of the drop. The model of 9f75402 drops the restart. A
draft of the test with automatic mode in force from n + 1 to n + 1, n + 3
to n + 9 and n + 5 to n + 15, after the first block and after a later one,
found no restart at n + 16 in all six cases.

The file holds 101 tests. `python3 -m pytest -q
tests/model/test_correlator_scale.py` on the tests of commit c4afaf8 gave
the counts below. The faulty models were scratch copies of the model of
9f75402 with one change each in model/cofdm/timing.py, and none is kept.

| Model | Failed | Passed |
|---|---|---|
| 9f75402, the file before this amendment (82 tests) | 2 | 80 |
| 9f75402 | 0 | 101 |
| 9f75402, scale restart kept in automatic mode (at s = 0) | 16 | 85 |
| 9f75402, dropped scale restart held until manual mode returns | 8 | 93 |
| 9f75402, no restart on a change to automatic mode with s above 0 | 15 | 86 |

With the restart kept in automatic mode, both changed tests and 14 of the
19 new ones failed. The other five, the change at n + 17 and the change
with s above 0, failed without the restart on a change to automatic mode.
The faults listed for the file before this amendment were not run again.

## Reference energy of the window part

test_window_reference.py restates the window part of the guard test from
the specification (Timing, section 4.3.12) on the stored products of
section 4.3.2, and compares Q and the guard result of every symbol of
branch 0 with the model. The model's Q is read from its window part at
e - 5, where it is compared with U. The stimulus is a clean stream at
+0.2 bin whose symbols from the ninth on arrive two samples early or late,
and the timing loop follows them with slips of one sample. The last test
adds a scaled body sample to the 16 copies of the segment of the early
slip symbol, which puts u at 0.2992 with the full Q (64 U = 73,856 against
5 Q = 77,150) and at 0.6291 with Q of one copy.

On the model of 27e50db, `python3 -m pytest -q
tests/model/test_window_reference.py` gave "2 failed, 5 passed". The
symbols with a slip are listed in the following table. Every other symbol
of the six runs (19 a run, search symbols included) gave the Q of the
text.

| Guard | Stream | Slip (symbol, b(k), step) | Q, model | Q, text | Result |
|---|---|---|---|---|---|
| 64 | 2 samples early | 14, 18,495, -1 | 7,342 | 15,434 | failed |
| 64 | 2 samples late | 9, 13,055, +1 and 18, 22,848, +1 | 18,266 and 20,692 | the same | passed |
| 64 | no jump | none | | | passed |
| 128 | 2 samples early | 16, 21,887, -1 | 14,165 | 14,165 | passed |
| 128 | 2 samples late | 11, 16,127, +1 | 14,582 | 14,582 | passed |
| 128 | no jump | none | | | passed |
| 64 | 2 samples early, segment copies raised | 14, 18,495, -1 | 7,338 | 15,430 | failed, guard fail and start record bits 31 and 30 set |

Q of symbol 14 in the model equals the restated Q with the power of one
copy, the first copy of symbol 15 at b(k) + 1,007, which is the fault
traced in Start-up traces of the correlator scale, section 2. Both failing
tests stay in and fail until the model forms Q over all 64 copies. No
model with that fix was run, so the tests were not seen to pass on one.

The other bad inputs of the table above were applied from outside, by
setting REFERENCE_BODY to 945 or REFERENCE_LEAD to 79 in cofdm.timing and
by wrapping Timing.window_part so that its pass decision was inverted, and
none is kept. Each made all six cases of
test_reference_energy_over_64_pairs fail. The last test failed with the
reference pairs from b(k) + 945 and passed with the other two, which leave
Q of the slip symbol near its full value or turn the fault's failure into
a pass.

## Pull-in of the search

test_pull_in.py checks the pull-in of the search (Timing, section 4.3.3)
on the timing unit alone. The corrected samples are given to it directly,
a stand-in NCO applies no word, and a stand-in estimator passes every
pilot test and returns a shift of 0 for the search windows. The stream is
synthetic. Every sample is a QPSK point with r of 16 per axis. The last G
samples of each symbol repeat the samples 1,024 before them, and every
other sample is its partner turned by a quarter turn, in alternate
directions. M then peaks exactly at each symbol end, free of the scatter
that data and noise give, and falls by at least 20 for every repeated pair
that leaves the sum. A weak symbol repeats only its last 11G/16 samples,
which leaves A / P at 11/16 and M below 0 at its end. The first search
period holds one peak at its first sample, so b(1) = 3L, and symbol k
would end at (k + 3) L - 1 with no move.

Each test gives the offsets of the symbol ends and writes out the moves
that the section's rules give for them, the move after a window past its
body included. It first checks the stimulus, with M (section 4.3.2), the
measurement over b(k+1) - 9 to b(k+1) + 7 (section 4.3.4) and U, H and Q
of the window part (section 4.3.12) restated, at the boundaries that the
rules give. It then compares the window starts of the model with those
boundaries, and checks that the branch tracks from b(5) without a restart.
The cases are listed in the following table. The offsets are those of the
ends of symbols 0, 1 and so on against (k + 3) L - 1, the last holding for
every later symbol. At E = 4 a window lies past its body when its boundary
is 5 or more samples late, and the tail compare (U - 8 H > 63) sees it up
to 13 samples late, 9 past its body.

| Case | Offsets | a(0) to a(3) | Windows past their body | Moves of b(3), b(4), b(5) |
|---|---|---|---|---|
| both_early_3 | -3 | -3, -3, 0, 0 | none | -3, 0, 0 |
| both_early_2 | -2 | -2, -2, 0, 0 | none | -2, 0, 0 |
| nearer_of_two | -3, then -5 | -3, -5, -1, -1 | 1 and 2 | -4, 0, 0 |
| nearer_inside | -2, then -4 | -2, -4, -2, 0 | none | -2, -2, 0 |
| second_early | 0, then -3 | 0, -3, -3, 0 | none | 0, -3, 0 |
| first_early | -3, 0, then -3 | -3, 0, -3, -3 | none | 0, 0, -3 |
| early_by_1 | -1 | -1, -1, -1, -1 | none | 0, 0, 0 |
| late_by_3 | +3 | 0, 0, 0, 0 | none | 0, 0, 0 |
| weak_first | -3, symbol 0 weak | 0, -3, -3, 0 | none | 0, -3, 0 |
| weak_second | -3, symbol 1 weak | -3, 0, -3, -3 | none | 0, 0, -3 |
| largest_twice | -16 | -8, -8, -8, 0 | 3 | -8, -8, 0 |

In nearer_of_two window 1 lies one sample past its body, so b(3) moves by
4, more than the nearer peak. nearer_inside keeps the pairing of two early
peaks with every window in its guard. Windows 1 and 2 of largest_twice lie
12 samples past their body, where H holds 4 turned pairs and the tail
compare sees nothing, and window 3 lies 4 past, but the measurement of
symbol 2 has moved b(4).

Three more tests follow the filter e past b(5). With the boundary 16
samples late, e holds -22 (in sixteenths) at b(5), because it takes the
measurements of the search as well, and the first tracked measurement
slips b(6) one sample early. With the boundary 24 samples late, b(3), b(4)
and b(5) each move by 8, but windows 1, 2 and 3 start at the boundaries
before those moves and lie 20, 20 and 12 samples past their body, so each
counts toward the lock rule, and the branch restarts at b(6), which the
filter has slipped one sample early. With the symbols from 3 on ending 3
samples early, b(5) stays, the pairs measured in track move nothing, and
the filter slips b(7) one sample early.

test_late_acquisition_restart_limit checks the least lateness of the first
boundary that restarts the branch at b(6), which section 4.3.3 gives as 18
samples. At 18 samples b(3) and b(4) move by 8 and b(5) by 2, and window
3, placed before the move of b(4), lies 6 samples past its body with U of
384, which is the third count toward the lock rule (32 U >= 3 Q). At 17
samples window 3 lies 5 past with U of 320, and the branch tracks on from
b(5), one sample late. In both the tail compare sees window 3, but the
measurement of symbol 2 has moved b(4), so it moves nothing.

The file holds 32 tests, 16 at each guard length. The faults run on them
are listed with those of the tail compare below.

## Tail compare and move

test_tail_compare.py checks the tail compare of the window part and the
move after a window past its body (Timing, sections 4.3.3, 4.3.4, 4.3.8
and 4.3.12) on the timing unit alone, with the stand-ins and the
synthetic stream of the pull-in tests. In that stream a repeated pair has
an energy of 0 and a turned pair one of 64, and Q is 4,096. A window that
ends m samples past its body holds m turned pairs at the end of its
segment, so U - 8 H is 64 m for m of 1 to 8, exactly 64 for m of 9, where
H holds one turned pair, and -384 for m of 10. From 6 samples past U is
384 or more, so the window also counts toward the lock rule. Each test
first checks its stimulus with M, the measurement and U, H and Q restated
from the text, at the boundaries that the rules give. It then compares the
model's window starts, its guard results, its record of moves
(Timing.moves, a move that symbol k decides being listed at b(k+1) + 7)
and its restarts with them. The model has no slip count, so the rule that
SLIPS b does not count a move is checked only in so far as the record
holds moves and pull-ins and no slip.

The tests are listed in the following table. Each runs at both guard
lengths.

| Test | Stimulus | Checked |
|---|---|---|
| test_window_past_its_body | symbols from 6 on end E' + past samples early, E of 0 (placed at E' = 2) and 4, past of -1, 0, 1, 2, 4, 5, 6, 8 and 9 | a window 1 to 9 samples past its body is not combined and moves b(8) 4 samples in, window 7 moves nothing, a window 5 to 9 past moves again at b(10), windows 6 and 7 of a window 6 to 9 past count toward the lock rule without a restart, one in its guard moves nothing, and the filter's slips to b(14) |
| test_window_beyond_the_tail_compare | E of 4, past of 10 | no move at b(8), windows 6 to 8 count toward the lock rule, window 9, nine samples past after a slip, moves b(11) in place of a due slip, and the branch restarts there |
| test_tail_threshold | windows in place, E of 4, pairs of window 6 set to chosen energies | U - 8 H of 64 fails the guard result and moves b(8) and 63 does neither, on the window's sample and on its copy and with H of 1, energy on the first tail pair, the last head pair, the first and the last copy, the pair before the segment and the pair after the window |
| test_move_in_search | offsets of symbols 0 to 4 | the move alone of a window 1 and 9 samples past, the move over a pull-in of 2, pull-ins of 7 and 8 over the move, no move after a move or a pull-in, the first tracked window past its body after a move or a pull-in of symbol 3, b(2) never moved |
| test_move_in_place_of_a_slip | E of 4, symbol 6 2 samples early, later symbols 8 early | the move replaces a due slip, and e takes that slip's 16 |

The threshold cases set one or two pairs with a step of the sample off its
partner. The step that gives an energy of 1 lies at right angles to the
sample, so that its energy lies in the power of the moved sample alone. No
step at right angles gives 63 or 64, so those of 63, 64, 70 and 71 also
change Re(r conj(d)). The last test reads "e is updated as if the slip
were made" (section 4.3.4) as the update that the slip would have made, 16
subtracted from an early slip's e included.

The file holds 80 tests, 40 at each guard length. `python3 -m pytest -q
tests/model/test_tail_compare.py tests/model/test_pull_in.py` on the tests
of commit 8234148 gave the counts below. Each model ran in a scratch
folder with the test files beside it. The model of 82d2f19, before the
tail compare of 8 against 8 pairs, came from git archive. The faulty
models were scratch copies of the model of 6509a49 with one change each
in model/cofdm/timing.py, and none is kept. The shifted segments were made
by placing the segment and its copies from the window's start sample,
which with no shift passed all 112 tests. Every fault failed both guard
lengths alike.

| Model | test_tail_compare failed of 80 | test_pull_in failed of 32 |
|---|---|---|
| 6509a49 | 0 | 0 |
| 82d2f19, U - 4 H > 31 over the last 4 pairs against the first 12 | 24 | 0 |
| H over the first 12 pairs | 24 | 0 |
| H over the first 9 pairs | 16 | 0 |
| U - 4 H in place of U - 8 H | 6 | 0 |
| U - 7 H in place of U - 8 H | 4 | 0 |
| H left out of the tail compare | 8 | 0 |
| TAIL_FLOOR of 62 | 8 | 0 |
| TAIL_FLOOR of 64 | 34 | 2 |
| TAIL_MOVE of 3 | 52 | 2 |
| a window past its body moving the boundary after a move or a pull-in (moved_last left out) | 46 | 12 |
| the segment and its copies 4 samples earlier | 54 | 4 |
| the segment alone 4 samples earlier | 52 | 4 |
| the segment and its copies one sample earlier | 24 | 4 |
| the segment and its copies one sample later | 38 | 4 |
| the segment and its copies two samples later | 48 | 20 |
| the copies alone one sample earlier | 2 | 0 |
| the copies alone one sample later | 2 | 0 |
| the move of 4 in place of a larger pull-in | 4 | 0 |
| a pull-in not counted as a move before a window past its body | 6 | 10 |
| the guard result not failed by the tail compare | 52 | 0 |
| e cleared at a move in track | 26 | 0 |
| a replaced slip leaving e as it was | 4 | 0 |
| e cleared at a move of the search | 14 | 8 |
| the pull-in applied in track as well | 30 | 2 |
| no pull-in | 10 | 24 |
| least early distance 3 | 0 | 6 |
| least early distance 1 | 8 | 6 |
| one strong early peak moves the boundary by its own distance | 12 | 18 |
| the farther of the two peaks taken | 4 | 6 |
| a(k-1) taken as 0 once it has moved a boundary | 4 | 12 |
| late peaks taken as well | 0 | 2 |
| no M >= 0 gate | 0 | 4 |
| symbol 0 allowed to move b(2) | 0 | 0 |

On 82d2f19 the windows 6, 8 and 9 samples past their body, window 1 of
far_tail_alone and window 9 of test_window_beyond_the_tail_compare, both 9
past, were not seen, and the threshold cases last_pair_63, copy_63,
head_and_tail_64 and first_tail_pair gave the other decision. The pull-in
tests pass on it, because the only window 6 to 9 samples past among them,
window 3 of the 18-sample case, follows the pull-in of b(4) and moves
nothing under either rule. The fault that lets symbol 0 move b(2) is equivalent here,
because the first window starts at b(1) and its tail compare ends after
b(2) is fixed, and no pull-in is due on symbol 0 alone. Every other fault
failed at least one test that it was aimed at, as the table of bad inputs
lists.

## Window placement and the late limit

Timing section 4.3.4 places window k at w(k) = b(k) + G - E', where
E' = max(E, 2) and E is the CONTROL value (bits 6:4) taken as 4 above 4,
so E of 0 and 1 place the window as E of 2 does. Its filter takes a late
timing error of 4 or more as 3, e = e + ((16 min(delta, 3) - e) >> 4).
Early errors are taken whole, and the slips, the pull-in's early distance
and the move after a window past its body are unchanged and use the
unlimited delta. guard_stream.py places the segment of the window part,
its copies and the boundaries read back from the window starts by E'.

test_window_placement.py checks both rules on the timing unit alone, with
the stand-ins and the synthetic stream of the pull-in tests. The filter e
is read from Timing.error after each measurement, at b(k+1) + 7. Each test
first checks its stimulus with the measurement restated from the text. The
expected boundaries, e, failed windows and moves were worked out from the
rules with a scratch restatement of the loop, which is not kept, and the
comments give the arithmetic of each case. The tests are listed in the
following table. Each runs at both guard lengths.

| Test | Stimulus | Checked |
|---|---|---|
| test_window_start | symbols in place, E of 0 to 7 written, in the configuration and as the register value of the settings | window k starts at b(k) + G - E' with E' of 2, 2, 2, 3, 4, 4, 4 and 4 and holds the 1,024 samples from there, every window passes, nothing moves |
| test_early_change_at_a_boundary | E changed from 4 to 0, 1 to 5 and 7 to 3 after sample b(6) - 1 or after b(6) | window 6 takes the new E in the first case and window 7 in the second |
| test_one_late_peak | symbol 6 ends 3, 4, 5 or 8 samples late and the later symbols 2 late | e of 3 after symbol 6 in every case, then 4 to 8, and one slip late at b(14) |
| test_late_peak_in_search | symbol 1 ends 8 samples late and the later symbols 2 late | e of 3 after symbol 1, nothing moved in the search, the first slip at b(9) |
| test_early_peak_taken_whole | symbol 6 ends 8 samples early and the later symbols 5 early | e of -8 after symbol 6, b(8) moved 4 samples in, and e of -9 after symbol 7, which slips b(9) early |
| test_steady_late_error_slips | symbols from 6 on end 2 samples late | e of 2 to 8 and one slip late at b(15) |
| test_drift_is_followed | one sample of drift every 8 symbols from symbol 6 on | slips late at b(23), b(33), b(42) and b(51), no peak more than 3 samples late |

Taken whole, the late peaks of 4, 5 and 8 would give e of 4, 5 and 8 and
slip b(13), b(12) and b(9), and the peak of 8 in the search would slip
b(6). A peak of 3 and a steady error of 2 read the same under the limit,
and in the drift no peak lies more than 3 samples late, so those cases
show that the limit leaves such errors whole and the drift followed.

On the model of 7fc33ef the tests of test_tail_compare.py of that commit
failed 30 of 80. The 18 rows of test_window_past_its_body at E = 0 failed
because the model places their windows at E' = 2. The 12 cases of
test_tail_threshold whose window lies past its body failed because the
filter takes the +4 readings after the move as 3, so the slip falls at
b(12) and not at b(11). The rows at E = 0 now use symbols that end
E' + past samples early, so each window still lies the same number of
samples past its body, and their boundaries are worked out at E' = 2. E of
1 and 2 would repeat those rows and are not added. No assertion was
removed or eased.

`python3 -m pytest -q tests/model/test_tail_compare.py
tests/model/test_pull_in.py tests/model/test_window_placement.py` gave the
counts below. Each model ran in a scratch folder with the test files
beside it. The model of 4ae20ab is that of 7fc33ef with the timing.py of
4ae20ab, the only model file that differs. The faulty models were scratch
copies of the model of 7fc33ef with one change each in
model/cofdm/timing.py, and none is kept. Every fault failed both guard
lengths alike.

| Model | Tests of | test_tail_compare failed of 80 | test_pull_in failed of 32 | test_window_placement failed of 60 |
|---|---|---|---|---|
| 7fc33ef | 7fc33ef | 30 | 0 | |
| 4ae20ab | 7fc33ef | 0 | 0 | |
| 7fc33ef | e743e29 | 0 | 0 | 0 |
| 4ae20ab | e743e29 | 30 | 0 | 24 |
| LATE_LIMIT of 2 | e743e29 | 12 | 0 | 12 |
| LATE_LIMIT of 1 | e743e29 | 12 | 0 | 14 |
| LATE_LIMIT of 4 | e743e29 | 12 | 0 | 8 |
| early errors limited to -3 as well | e743e29 | 36 | 0 | 2 |
| the limit applied in track alone | e743e29 | 0 | 0 | 2 |
| EARLY_LEAST of 3 | e743e29 | 18 | 0 | 20 |
| EARLY_LEAST of 1 | e743e29 | 18 | 0 | 16 |
| E not limited to 4 | e743e29 | 0 | 0 | 20 |
| E read from the configuration alone, not from the settings | e743e29 | 0 | 0 | 12 |
| the copies of the window part placed by the written E | e743e29 | 8 | 0 | 0 |
| every window placed one sample later | e743e29 | 80 | 32 | 60 |

On the model of 4ae20ab the new tests that failed are test_window_start
at E of 0 and 1, the E changes from 4 to 0 and from 1 to 5, the single
late peaks of 4, 5 and 8 and the late peak in the search. The other 36
cases are the same under both rules, and each failed on one of the faults
above, as the table of bad inputs lists. Window starts at E of 3 and 4
failed only with every window a sample later. The register's read-back of
the written E is not part of the model and is not checked here.
