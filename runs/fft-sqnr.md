# FFT scaling schedule and SQNR

The FFT has 18 bits throughout and must end at DFT/32, so five of its ten radix-2 stages halve their result. The first search (below, commit 2ff138f) picked halving in stages 3, 5, 7, 8 and 9 on SQNR and headroom alone. The scenario interferer_tone then showed that a tone at -10 dBFS on one data carrier clips a full-weight stage and hits the carriers at the tone's bin modulo 32, which the specification does not allow. This run chose the schedule again with a tone rule added.

## Search with a strong tone, commit 3114d83

A value that clips after stage s carries its error to every bin with the same residue modulo 2^(s+1), so only a clip in the last stage stays in the tone's own bin. A tone at -10 dBFS has to clip somewhere, because its bin is 331,584 at DFT/32 against 131,071. With all five halvings in stages 3 to 7, the tone reaches 8A after stage 2 and 16A after stage 8, which is 165,792 and still too large for 18 bits. Stage 8 therefore keeps its exact sum in 19 bits, and stage 9 saturates to 18.

The search in `PYTHONPATH=model python3 -m cofdm.fft --search` now tries, beside every schedule of five halvings, the same schedule with a 19-bit stage 8 wherever stages 8 and 9 both keep full weight. It keeps the best SQNR on 32 OFDM windows at -12 dBFS among the schedules that stay 1 dB below the range on OFDM at -9 dBFS and that leave no active carrier more than 4 bins from the tone off the twin by more than a tenth of the carrier rms (8 windows of OFDM at -12 dBFS with a tone at -10 dBFS on carrier +203). The top of its table and the first qualifying rows follow.

```
schedule   stage 8   SQNR -12 dBFS   peak at -9 dBFS   carriers hit
0000101111   18 bit       80.3 dB        1.3 dB       49
0001010111   18 bit       79.7 dB       -1.3 dB       24
0001100111   18 bit       79.3 dB       -1.3 dB       12
0001111100   19 bit       74.0 dB       -1.3 dB        0
0010111100   19 bit       73.7 dB       -4.0 dB        0
search picks 0001111100, stage 8 at 19 bits
```

Every schedule with an 18-bit stage 8 hits at least one far carrier. The same schedule with an 18-bit stage 8 hits carrier -309, 512 bins from the tone (the model test test_tone_check_catches_an_18_bit_stage_8 keeps that case). Halving in stages 3 to 7 is also the latest placement that holds the tone below the range up to stage 7, so no schedule with a later halving can qualify.

| Item | 2ff138f (3, 5, 7, 8, 9) | 3114d83 (3 to 7, stage 8 at 19 bits) |
|---|---|---|
| SQNR, OFDM at -12 dBFS, 64 windows | 79.7 dB | 74.0 dB |
| SQNR, tone at -21 dBFS, 16 windows | 70.7 dB | 65.0 dB |
| SQNR, tone at -3 dBFS, 16 windows | 3.1 dB | 3.5 dB |
| Far carriers hit, tone at -10 dBFS on +203 | 24 | 0 |
| Largest tone that stays local | -18 dBFS (receiver model sweep, runs/estimator-interferer.md) | -8 dBFS (FFT model, OFDM at -12 dBFS under it) |
| interferer_tone, carriers with errors | 20, at +203 modulo 32 | none |

The SQNR on OFDM falls by 5.7 dB, because the rounding noise of the halving stages now passes two full-weight stages. At 74.0 dB it stays 41 dB above the combined 64-QAM MER target of 33 dB against the twin, the only MER target that the specification sets, and the FFT error does not depend on the modulation, so the margin is the same for 256-QAM. The level sweep (16 windows per level, `tone_hits` with the tone at each level) found no far carrier hit from -18 to -8 dBFS, and 87 carriers at the tone's bin modulo 8 at -7 dBFS, where stage 2 clips.

The top-level scenario interferer_tone passed afterwards (`python3 tests/tb/top/run.py --build build/tb interferer_tone`):

```
PASS interferer_tone        frames 12, worst hard-decision error ratio 0.00e+00, latency 15.84 us, carriers with errors none, 26 s
```

The model figures (`make figures` at 90824ae, whose model is that of 3114d83) moved the combined MER by 0.01 dB:

```
combined 64-QAM, clean, four branches: 62.22 dB against the twin (worst symbol 55.99 dB), limit 33.0 dB met
```

| Figure | a8f0fa8 | 90824ae |
|---|---|---|
| Combined 64-QAM MER against the twin, clean, E = 4 | 62.23 dB | 62.22 dB |
| MER against the sent symbols, clean E = 4 / E = 0 / two-path | 39.14 / 38.72 / 37.42 dB | 39.14 / 38.72 / 37.42 dB |

Three bounds of the model tests were set again from the new figures, because they had been set from the old schedule: the SQNR bounds (73.8 and 64.8 dB, the figures less 0.2 dB), the bound against numpy.fft at -18 dBFS (67.5 dB, measured 68.0 dB, was 70 dB) and the largest difference from the twin at -12 dBFS (10 LSB, measured 8.7 LSB, was 8 LSB). Each was seen to fail on its bad input again.

Not checked here: an off-bin tone, which leaks into its neighbours, and a tone on a pilot carrier.

## First search, commit 2ff138f

The search tried all 252 schedules on 32 OFDM windows at -12 dBFS for SQNR and on 32 windows at -9 dBFS for headroom. It keeps the best SQNR among the schedules whose butterflies and twiddle products all stay at least 1 dB below the 18-bit range at -9 dBFS, the level at which the 16-bit input already clips (3 of 32,768 samples). The top of its table follows, with each schedule written from stage 0 to stage 9.

```
schedule     SQNR -12 dBFS   peak at -9 dBFS
0000101111       80.3 dB        1.3 dB
0000110111       80.0 dB        1.3 dB
0001001111       80.0 dB       -0.1 dB
0001010111       79.7 dB       -1.3 dB
0010001111       79.5 dB       -0.1 dB
search picks 0001010111
```

The first two schedules saturate at -9 dBFS, and the next one misses it by only 0.1 dB, so 0001010111 (halving in stages 3, 5, 7, 8 and 9) was kept. It costs 0.6 dB of SQNR against the best schedule that saturates. The figures for the chosen schedule are given below.

| Input | Windows | SQNR | Largest step |
|---|---|---|---|
| OFDM, QPSK on 800 carriers, -12 dBFS | 64 | 79.7 dB | -5.0 dB |
| Tone, -3 dBFS, frequency 100.3 | 16 | 3.1 dB | +6.0 dB |
| Tone, -21 dBFS, frequency 100.3 | 16 | 70.7 dB | -4.3 dB |

The tone at -3 dBFS does not fit the output format. Its bin is 742,336 at DFT/32 against a largest 18-bit value of 131,071, so it saturates whatever the schedule, and its figure stays as measured. The largest tone that fits the output is at -18 dBFS. A twiddle scale of 2^17 gave the same figures within 0.1 dB, so the scale of 2^16 was kept because it holds 1, -1, j and -j exactly.

The 1 dB margin was set after a first search had shown schedules at -0.1 dB, so that one draw of random windows does not decide the pick. That first search ran on an earlier model, in which the butterflies rounded sums and differences half up with a separate increment. It gave 77.9 dB for the chosen schedule, and its table put the same schedule first among those with 1 dB of headroom. That model is no longer in the repository, so the figure cannot be made again.

Not checked here: MER of the whole receiver, which the model figures measure (runs/model-figures.md), and inputs other than the three above.
