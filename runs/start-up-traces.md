# Start-up traces of the correlator scale

Two effects were recorded when the correlator scale of Timing section
4.3.2.1 came into the product, and neither had been traced. The
step_at_fifo_high scenario drops branch 1 from frame 25. The three two-path
scenarios start one symbol later than at f982748 (release 1.1). Both were
traced here on the RTL and model of 259cdd5, with the RTL and model of
f982748 beside them. The first is a fault of the window part of the guard
test, which the start-up only exposes. The second is the start-up cost
that section 4.3.2.1 states for an input that starts after reset without
a signal, and the testbench's lead-in of idle codes is such an input.

Sample numbers below are the timing unit's sample index, counted from the
first sample that reaches it after reset (index 0 carries the
discontinuity flag). A timestamp in the dumps is the index plus 239 in the
two-path scenarios and plus 230 for branch 1 of step_at_fifo_high.

## 1. Runs

The runs are listed in the following table. The tree of f982748 was
unpacked by `git archive` into the build folder and run from there.

| Run | Tree | Result |
|---|---|---|
| `python3 tests/tb/top/run.py --build build/tb --jobs 4 step_at_fifo_high two_path qpsk_two_path qam256_two_path` | 259cdd5 | 3 passed, 1 failed: step_at_fifo_high "undisturbed branches missing from 1 frames", the two-path scenarios 11 frames each |
| the same command | f982748 | 4 passed: step_at_fifo_high 168 frames, the two-path scenarios 12 frames each |
| two_path and step_at_fifo_high with `$display` probes of the scale readings, restarts and window part in a copy of rtl/timing/timing.sv | 259cdd5 | the same result lines as without the probes |
| the bit-exact model on each run's captured streams, segments and settings, as the frame checker runs it, with its scale choices and window part printed | 259cdd5 and f982748 | every printed figure equal to the RTL probe where both exist |

Every frame of every run matched the bit-exact model. The probes and the
model printouts were diagnostics in the build folder and are not
committed.

## 2. Branch 1 out of frame 25 in step_at_fifo_high

Frame 25 carries mask d hex, and frames 24 and 26 carry f. Its symbol's
window of branch 1 starts at timestamp 8692 hex (windows1.txt, 259cdd5),
beside 8690 hex for branches 0 and 2 and 8693 hex for branch 3. Branch 1
was not combined because the window part of its guard test failed, which
the model shows as guard_fail on its symbol 28.

```
windows1.txt  349479161 008252 1
              360812494 008692 1      frame 25, branch 1 excluded
              372135411 008ad1 1
```

Branches 1 and 3 lie 30 dB below the others in a channel of 42 dB, so
their carrier SNR is 12 dB, where a healthy segment gives u = 4U/Q of
about 0.08 and section 4.3.12.1 derives an exclusion chance of
3.8 x 10^-9 per symbol with the 64-sample guard. In this symbol U is
normal and Q is less than half its usual size. The probe lines of the RTL
(259cdd5) are given below, and the model prints the same figures.

```
PROBE ...gen_branch[1]... reference n=35167 boundary_plus=35248 next=35247 lead_power=41 body_power=4180 body_real=452
PROBE ...gen_branch[1]... window n=35243 U=260 Q=3317
```

Here b(k) = 34,160 and b(k+1) = 35,247, so the timing loop had slipped
the window one sample early (1,087 samples). The reference pairs of
symbol k end at b(k) + 1,007 = 35,167, and the copies of symbol k + 1
start at b(k+1) - 80, which is the same sample. In that sample the lead
sum restarts with the first copy of symbol k + 1 (41) before Q of symbol k
is formed from it, so Q = 41 + 4,180 - 2 x 452 = 3,317 holds one copy's
power instead of 64. The result is u = 0.3135 against the limit 5/16
(64 U = 16,640 and 5 Q = 16,585), and the symbol is not combined. The RTL
(lead_power in rtl/timing/timing.sv) and the model (reference_copy in
cofdm.timing) do the same, so the frames are bit-exact. With the
128-sample guard the copies of symbol k + 1 start 65 samples after Q is
complete, and without an early slip the 64-sample guard leaves one sample.

Every early slip of the run shows it, as the following table of the
model's window part over the tracking symbols of 259cdd5 shows.

| Branch | Symbols | Early slips | Mean Q, early slip | Mean Q, other | Highest u, early slip | Highest u, other |
|---|---|---|---|---|---|---|
| 0 | 149 | 4 | 4,346 | 8,384 | 0.020 | 0.019 |
| 1 | 148 | 6 | 4,136 | 9,062 | 0.3135 | 0.168 |
| 3 | 146 | 4 | 4,030 | 8,839 | 0.298 | 0.204 |

At f982748 the same symbol of branch 1 had b(k) = 34,158 and no slip, and
gave Q = 7,473 (lead 3,622) and u = 0.138. Branch 3 slipped early three
times there and reached u = 0.297 at one slip, just inside the limit, so
release 1.1 had the same fault and passed by chance.

The start-up rule moved branch 1 onto this symbol. In the testbench the
CONTROL write of the 64-sample guard restarts every branch at samples 248
to 258. The first block of the new epoch ends at 801 (800 for branch 3),
reads octave 9, and gives s = 4 at 817 (816). The change to automatic mode
restarts branch 1 at 953 and branch 3 at 1,376 (timestamps 1,182 and
1,606 in settings<b>.txt). Branch 1 enters track at 8,052 with its windows
2 samples later than at f982748, where it rejoined after a loss, and this
phase gave 6 early slips where f982748 gave 1.

The miss is therefore a design fault of the window part. It lies in the
RTL, in the model and in the placement of section 4.3.12, which leaves no
margin for a one-sample early slip with the 64-sample guard. The start-up
rule only changed where the slips fall, and the scenario's expectation
still holds.

The fix (not done) is to hold the lead sum of symbol k at its last copy,
b(k) - 17, in a register of its own, and form Q from that register, in
rtl/timing/timing.sv and cofdm.timing alike. A model test with the
64-sample guard and a one-sample early slip must then give Q over all 64
copies, and must fail on the present model. Section 4.3.12 must state the
hold, and step_at_fifo_high must be run again. Whether the early slips
also raised the exclusions of low_snr_5db_guard64 (known issue 15) was
not checked.

## 3. Later start of the two-path scenarios

The first difference between f982748 and 259cdd5 in two_path is the first
window of every branch. epochs.txt (1760417), every capture<b>.txt,
settings<b>.txt, gain<b>.txt and iq<b>.txt are equal byte for byte, so the
difference arises inside the timing unit.

```
f982748  windows0.txt  36645833 000d02 0
259cdd5  windows0.txt  48645833 001182 0
```

The lead-in of idle codes lasts 11 µs in two_path (6 µs and two GAIN
writes) and 13.5 µs in qpsk_two_path and qam256_two_path, and the first
stimulus sample reaches the timing unit at sample 663 (903 in the other
two). The first acquisition block therefore holds only zero codes. The
probe lines of branch 0 in two_path (259cdd5) are given below, and the
other branches read the same.

```
PROBE ...gen_branch[0]... level index=543 octave=0 floor=1 current=1 scale=0 chosen=4 auto=0 locked=0
PROBE ...gen_branch[0]... restart n=559 ... scale_now=1 scale_auto=0 ... scale_next=4 auto=0 scale=0
PROBE ...gen_branch[0]... level index=1102 octave=23 floor=0 current=1 scale=4 chosen=0 auto=0 locked=0
PROBE ...gen_branch[0]... restart n=1118 ... scale_now=1 scale_auto=0 ... scale_next=0 auto=0 scale=4
```

The events of branch 0 in two_path are listed in the following table.

| Event | f982748 | 259cdd5 |
|---|---|---|
| Epoch after the flagged first sample | 32 | 32 |
| First block, 32 to 543, zero codes | not read | below the floor, s = 4 from a scale restart at 559 |
| First block of the next epoch, 591 to 1,102, clipped at s = 4 | | octave 23, s = 0 from a scale restart at 1,118 |
| Epoch of the acquisition | 32 | 1,150 |
| Search state, b(1) | 2,967 | 4,119 |
| First window | 3,091 | 4,243 |

The epoch from 1,150 completes its first sums at 2,301, after the peak at
1,814 that f982748 found, so acquisition takes the peak one period later.
qpsk_two_path gives the same restarts at 559 and 1,118. In qam256_two_path
the CONTROL write of the 64-sample guard restarts the branches first, and
the two scale restarts come at 808 and 1,367. Its first window comes
1,088 samples later, and that of qpsk_two_path 1,153 samples later.

The start-up writes play no part. These scenarios write no AGC register,
so every branch stays in manual mode to the end (A = 0 in every
settings<b>.txt), and the GAIN writes change no sample because the
stimulus comes from adc<b>.hex. A model run from the case's settings
alone has no lead-in (lead_samples 0 in cofdm.stimulus), so its first
block holds the signal and reads octave 19, as recorded with the scale.

The later start is the cost that section 4.3.2.1 gives for an input that
starts after reset without a signal, one scale restart when the signal
arrives, and the design follows it. The expectation of one frame more no
longer holds, and no fix is proposed. A design that kept s at a reading
below the floor would lose manual code 20, which reads there too (S of
about 53).

## 4. Not run

No fix was made or run, and the model test of the early slip was not
written. The RTL of f982748 was run without probes, so its window part
figures above come from the model, whose frames matched it. The other
scenarios with a lead-in longer than the first block were not traced,
nor was the rise of the worst latency from 17.08 to 17.56 µs.
