..
   ===========================================================================
   fft.rst : streaming 1,024-point FFT
   ===========================================================================

5. Streaming FFT
================

Each branch has one ``fft1024``. It is a radix-2\ :sup:`2` single-path delay
feedback (SDF) FFT with decimation in frequency. Samples enter in natural
order, one per 96 MHz cycle, and the 1,024 outputs of a window leave in
bit-reversed order, so output position p holds bin k = bitrev10(p). The
outputs are scaled to DFT(x) / 32 as section 3.6 requires.

The datapath is a chain of ten radix-2 butterflies in five pairs. The first
butterfly of a pair (BF2I) has a delay line of span L, the second (BF2II) a
delay line of span L / 2 and a trivial multiplication by -j. A complex twiddle
multiplier follows each of the first four pairs. The bit-exact model is
``cofdm.fft`` (``fft_fixed`` and the floating-point twin ``fft_float``), and
the RTL matches it bit for bit.

5.1 Ports
---------

The module has one clock and one synchronous, active-high reset. The ports
are listed below.

==============  =========  =====  =========================================
Port            Direction  Width  Meaning
==============  =========  =====  =========================================
clk             in         1      96 MHz datapath clock (clk_dp)
rst             in         1      reset, active high, synchronous
in_valid        in         1      one input sample this cycle
in_first        in         1      first sample of a window
in_re, in_im    in         16     input sample, signed
out_valid       out        1      one output this cycle
out_first       out        1      output position 0 of a window
out_re, out_im  out        18     output, signed, DFT / 32
==============  =========  =====  =========================================

There is no back-pressure. An input is accepted in every cycle in which
in_valid is high and rst is low.

5.2 Stages and widths
---------------------

Every value from the input register onward is 18-bit two's complement,
except the result of stage 8, which is 19-bit. The 16-bit input is
sign-extended, so the input LSB keeps its weight. A stage either halves its
result, which doubles the LSB weight, or keeps it at full weight. Five of
the ten stages halve, so the output LSB is 32 input LSBs and the output
equals DFT(x) / 32. The stages are listed in pipeline order in the
following table, where rows t0 to t3 are the twiddle multipliers.

=====  ==========  ====  ==============  ============================
Stage  Butterfly   Span  Delay line      Result
=====  ==========  ====  ==============  ============================
0      BF2I        512   EBR             full weight, cannot overflow
1      BF2II       256   EBR             full weight, cannot overflow
t0     twiddle 0         1,024-word ROM
2      BF2I        128   EBR             full weight, saturated
3      BF2II       64    LUT RAM         halved
t1     twiddle 1         256-word ROM
4      BF2I        32    LUT RAM         halved
5      BF2II       16    LUT RAM         halved
t2     twiddle 2         64-word ROM
6      BF2I        8     LUT RAM         halved
7      BF2II       4     flops           halved
t3     twiddle 3         16-word ROM
8      BF2I        2     flops           full weight, 19-bit, exact
9      BF2II       1     flops           full weight, saturated to 18 bits
=====  ==========  ====  ==============  ============================

Stages 0 and 1 carry no saturation logic. Stage 0 outputs lie in -2\ :sup:`16`
to 2\ :sup:`16` - 1, and stage 1 outputs in -2\ :sup:`17` to 2\ :sup:`17` - 1,
because the input is 16 bits wide. The model saturates them anyway, which
never changes a value. Stage 8 keeps the exact sum of two 18-bit words in 19
bits, and its delay line holds 19-bit words, as does that of stage 9. The
saturation points are therefore stage 2, stage 9 and the four twiddle
products.

5.3 Rounding and saturation
---------------------------

Each butterfly forms a sum and a difference of the word from its delay line
and the incoming word, one 19-bit adder for each real part. In a BF2II on the
second half of a difference block, the incoming word is multiplied by -j
first. That swaps its real and imaginary parts and turns the imaginary sum
into a difference and the imaginary difference into a sum. The rules below
apply to what each adder actually computes.

- A halving stage feeds every adder a carry of 1 and drops the LSB. A sum
  a + b therefore becomes (a + b + 1) >> 1 and rounds half up. A difference
  becomes (a - b) >> 1 and rounds down. Neither can leave the 18-bit range.
- A full-weight stage keeps a + b or a - b exactly and saturates it to
  -2\ :sup:`17` to 2\ :sup:`17` - 1. Stage 8 keeps it in 19 bits, where it
  cannot overflow, and stage 9 saturates its 20-bit sum to 18 bits.
- Shifts are arithmetic (floor).

The carry of 1 is both the rounding constant of a sum and the two's
complement carry of a difference, so each adder is a single carry chain.

Twiddles are 18-bit signed with 16 fractional bits. The ROM word at position
t of a block of M = 1024 / 4\ :sup:`r` outputs after pair r, with
t = (M / 2) k1 + (M / 4) k2 + n3 (k1 and k2 are 0 or 1, n3 runs from 0 to
M / 4 - 1), holds W\ :sup:`e` = exp(-j 2 pi e / 1024)
for e = 4\ :sup:`r` n3 (k1 + 2 k2). Its parts are floor(cos(2 pi e / 1024) 2\ :sup:`16` + 0.5)
and floor(-sin(2 pi e / 1024) 2\ :sup:`16` + 0.5), so 1, -1, j and -j are exact.
A twiddle product uses four real products. The two 37-bit sums are exact,
then rounded half up at bit 16 and shifted right by 16 (floor), and the
result is saturated to 18 bits.

5.4 Scaling schedule and quantisation
-------------------------------------

The halving stages (3 to 7) and the 19-bit stage 8 were chosen by a search
over all 252 schedules with five halving stages. Where stages 8 and 9 both
keep full weight, the search also tries stage 8 at 19 bits. A schedule
qualifies if two conditions hold:

- Its butterflies and twiddle products stay at least 1 dB below the 18-bit
  range with OFDM at -9 dBFS, where the 16-bit input itself already clips.
- With OFDM at -12 dBFS and a tone at -10 dBFS on carrier +203, no active
  carrier more than 4 bins from the tone is off the floating-point twin by
  more than a tenth of the carrier rms (8 windows).

The qualifying schedule with the best SQNR on OFDM at -12 dBFS is kept. The
search and the figures below come from
``PYTHONPATH=model python3 -m cofdm.fft --search``, which also fails if the
model's schedule is not the one that the search picks.

The tone rule follows from the decimation in frequency. A value that clips
after stage s carries its error to every bin with the same residue modulo
2\ :sup:`s+1`, so only a clip in stage 9 stays in the tone's own bin. A
tone of rms A (in input LSBs) reaches 8A after stage 2 and keeps that
magnitude through the halving stages, then 16A after stage 8 and 32A at
the output. The output format carries at most 131,071, so a tone above
-18 dBFS must clip somewhere. Stage 8 at 19 bits holds 16A up to -6 dBFS,
and the clip falls in stage 9 alone. With the 18-bit stage 8 of the same
schedule, the carrier 512 bins from the tone (-309 for a tone at +203) is
hit as well, and with the earlier schedule (halving in stages 3, 5, 7, 8
and 9) a full-weight stage 4 or 6 clips and 24 carriers at the tone's bin
modulo 32 are hit.

SQNR is the power of the floating-point twin's output over the power of the
difference between the bit-exact model and the twin, summed over all 1,024
outputs and every window. Levels are the rms of the complex input relative
to 2\ :sup:`15`. The results are given in the following table.

=======================================  =====  ====  ============
Input                                    Count  SQNR  Largest step
=======================================  =====  ====  ============
OFDM, QPSK on the 800 active carriers,   64     74.0  -5.0 dB
-12 dBFS
Tone at -3 dBFS, frequency 100.3         16     3.5   +12.0 dB
Tone at -21 dBFS, frequency 100.3        16     65.0  -4.3 dB
=======================================  =====  ====  ============

The count is the number of windows and SQNR is in dB. The last column is the
largest magnitude before saturation after any butterfly or twiddle product,
relative to 2\ :sup:`17` - 1 (2\ :sup:`18` - 1 for stage 8).

The SQNR on OFDM is 74.0 dB, 5.7 dB below the earlier schedule, because the
rounding noise of the halving stages now passes two full-weight stages. It
lies 41 dB above the combined 64-QAM MER target of 33 dB against the twin
(section 9.2). The FFT error does not depend on the modulation, so against
the 256-QAM target of 39.07 dB (section 9.2) it leaves 35 dB.

With OFDM at -12 dBFS under it, a tone stays local up to -8 dBFS. At -7
dBFS and above, stage 2 clips and the error reaches the carriers at the
tone's bin modulo 8 (87 of them in 16 windows at -7 dBFS). A tone at -3
dBFS saturates under any schedule. Its bin would be 1024 x 23,198 / 32 =
742,336 at the output, far above 131,071. A twiddle scale of 2\ :sup:`17`
(with 1 held at 2\ :sup:`17` - 1) gives the same SQNR within 0.1 dB, so
the exact 2\ :sup:`16` scale is kept.

5.5 Pipeline and bubbles
------------------------

The delay lines and the window counter advance only on an accepted sample,
so they hold their state while no samples arrive (the guard, and any
bubble). The pipeline registers between stages carry a valid bit and move on
every cycle. Each delay line is addressed by the low bits of the slot index
that travels with the sample, and is written after the butterfly, from flops.
The latency of each part is listed below.

=============================  ======  =============
Part                           Cycles  Count
=============================  ======  =============
Input register                 1       1
Butterfly with EBR line        3       3
Butterfly with LUT RAM line    2       4
Butterfly with flop line       1       3
Twiddle multiplier             3       4
Total register stages                  33
=============================  ======  =============

The twiddle ROMs are read ahead, from the index of the sample that enters
the butterfly before each multiplier, so the ROM adds no latency.

The SDF structure has a delay of 1,023 samples. The output that leaves with
the slot of input sample s (0 to 1023) of window n + 1 is position s + 1 of
window n, and position 0 of window n leaves with the last sample of window n
itself. The last output of window n leaves the output register 32 cycles
after sample 1022 of window n + 1 is taken, which is at most 31 cycles after
the last sample of window n + 1. The unit testbench measured 30 to 31
cycles, against the limit of 40 that the Architecture's latency budget
(section 5.1) allows. With windows 1,152 samples apart and E = 4, the last
output of a window leaves 1,152 - 4 + 31 = 1,179 samples (12.28 µs) after
the end of that window, within the budget of 1,188 samples (12.38 µs).

Note that the outputs of the last window before a pause leave only when the
next window enters. Position 0 leaves at once, and positions 1 to 1023
follow the samples of the next window, however late it comes.

5.6 Windows, resynchronisation and reset
----------------------------------------

A 10-bit counter gives every accepted sample its slot index. An output is
marked valid only if its window began with in_first and received all 1,024
samples before the next window began. The cases are listed below.

===============================  ==========================================
Event                            Effect on the output
===============================  ==========================================
Reset                            Outputs in flight are lost and out_valid
                                 is low while rst is high. The first
                                 window after reset behaves as in normal
                                 operation.
in_first with the counter at     Normal operation.
zero
in_first with the counter not    The counter is resynchronised to zero at
at zero                          this sample. The cut window gives no
                                 output, and the window before it stops
                                 after position M, where M is the number of
                                 samples of the cut window.
Counter at zero without          The window that starts gives no output.
in_first
===============================  ==========================================

The timing unit always completes a window that it has started (section
3.5), so resynchronisation is a safeguard and not part of normal
operation. The delay lines and data registers have no reset. Their contents
after a reset can only reach outputs that are marked invalid.

5.7 Memories and multipliers
----------------------------

Delay lines of 128 words or more are EBR, written so that Yosys infers
DP16KD, and get a second output register in fabric. Lines of 8 to 64 words
are LUT RAM (TRELLIS_DPR16X4) and the three shortest are flops. The twiddle
ROMs of groups 0 to 2 are EBR with a fabric register after them, and group 3
is logic. The ROM contents in ``rtl/fft/fft_twiddle.sv`` are written by
``rtl/fft/fft_twiddle.py`` from the model, and ``--check`` fails if the
committed file differs. The memories are listed below.

=====================  ========  =====  ===========
Memory                 Words     Width  Placement
=====================  ========  =====  ===========
Delay, stage 0         512       36     1 DP16KD
Delay, stage 1         256       36     1 DP16KD
Delay, stage 2         128       36     1 DP16KD
Delay, stages 3 to 6   64 to 8   36     72 DPR16X4
Delay, stage 7         4         36     flops
Delay, stages 8 and 9  2 and 1   38     flops
Twiddle 0              1,024     36     2 DP16KD
Twiddle 1              256       36     1 DP16KD
Twiddle 2              64        36     1 DP16KD
Twiddle 3              16        36     logic
=====================  ========  =====  ===========

Each twiddle multiplier takes four MULT18X18D, one per real product, so the
FFT uses 16.

5.8 Resources and timing
------------------------

The FFT was synthesised and placed alone, out of context, by
``make -C tests/tb/fft ooc`` (Yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5
with ``--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 128``). The target is a third above 96 MHz, so that the full device
can take back its share. The results are given in the following table
against the specification's per-branch budget and the Fmax target.

==============================  ======  ======
Item                            Result  Target
==============================  ======  ======
Fmax, default seed              158.1   128
Fmax, seed 2                    168.6   128
LUT4 (logic, carry, RAM, RAMW)  3,645   4,000
TRELLIS_COMB after packing      3,875
Flip-flops                      3,167
DP16KD                          7       10
MULT18X18D                      16      16
==============================  ======  ======

Fmax is in MHz, from commit 3114d83. On both seeds the worst path runs from
a twiddle register through a MULT18X18D to its product register (6.32 ns
and 5.93 ns). Hold was not reported by this run and is unchecked out of
context.

5.9 Verification
----------------

The unit checks are run by ``make -C tests/tb/fft``. It checks the twin
against DFT/32 and repeats the schedule search of section 5.4, lints the RTL
with ``verilator --lint-only -Wall``, checks the twiddle file against the
model, and runs the testbench on Verilator and on Icarus. Its stimulus and
expected outputs are written by ``tests/tb/fft/make_vectors.py`` from the
model. The windows hold OFDM, uniform random samples, random full-scale
corners, a tone at -3 dBFS, a tone at -21 dBFS, OFDM at -12 dBFS with a
tone at -10 dBFS on carrier +203, constant +32,767 and -32,768, and zeros.
The script fails unless the stimulus drives every saturation point of
section 5.2 past its range, so the bit-exact comparison covers each one.
Its largest values, relative to 2\ :sup:`17` - 1, are 1.41 (twiddle 0),
2.00 (stage 2), 1.39 (twiddle 1), 1.12 (twiddle 2), 1.06 (twiddle 3) and
4.00 (stage 9). Random bubbles (probability 0.25 before each sample)
and 128-cycle gaps separate the samples, and some windows are sent back to
back or without bubbles. The stream also holds a window without in_first, a
window cut after 600 samples by the next in_first, and a reset of 20 cycles
after 700 samples of a window, during which samples keep arriving. Every
output is compared bit for bit with the model, and the testbench fails on
any mismatch, on an unknown out_valid or out_first after reset, on
out_valid during reset, and on a latency above 40 cycles. The target
``corrupt`` flips one bit of the expected file and passes only if the
testbench fails. The results at commit 3114d83 are listed below.

==========  ===============  ==========  ================  ======
Simulator   Outputs checked  Mismatches  Latency           Result
==========  ===============  ==========  ================  ======
Verilator   18,683           0           30 to 31 cycles   pass
Icarus      18,683           0           30 to 31 cycles   pass
==========  ===============  ==========  ================  ======
