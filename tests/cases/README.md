# Test cases

Each `.hex` file in this folder holds the settings of one testbench scenario and the gate and dump words that the reference model (`model/bf_model.py`) expects for it. The files are written by `model/make_cases.py` and are read with `$readmemh` into `logic [31:0] words [0:N-1]`. The first line is a `//` comment naming the generator, and every other line is one 32-bit word in hexadecimal.

The input samples are not stored. The testbench and the model both compute them from the seed with the stimulus formula (`sample` in `model/bf_model.py`), for profile index q mod Q, gate g, snapshot s within the gate and subarray m = 8 * lane + x. A seed with bit 31 set gives a full-scale tone (I = 32767, Q = 0) on every subarray.

The files are regenerated and checked against the model with:

```
python3 model/make_cases.py
python3 model/bf_model.py --case tests/cases/basic.hex --check
```

## 1. File layout

The words are placed as listed below, by word index.

| Index | Content |
|---|---|
| 0 | magic `0xBF0CA5E0` |
| 1 | G, gates per profile (GATES register value) |
| 2 | P, profiles per integration (INTEGRATION register value) |
| 3 | SHIFTS register value |
| 4 | seed |
| 5 | Q, number of distinct profiles before the stimulus repeats |
| 6 | D, number of expected dumps |
| 7 | 0 |
| 8 to 71 | PHASE[b] register values, b = 0 to 63 |
| 72 to 135 | coefficient words, index 72 + 8 * lane + x |
| 136 to 136 + 64 * Q * G - 1 | gate beam words, ordered [q][g][b] |
| then D * 512 * G words | dump streams, ordered [q0][stream word] |

The link models send profile after profile with index 0, 1, 2 and so on, and profile index i uses the stimulus of q = i mod Q. A gate beam word is the word that follows the gate packet header for beam b, so every profile of the link repeats the gate words of its q. The profile number in the header is the block's own count and is not stored.

An integration whose first profile has index i is expected to dump stream q0 = i mod Q, which is P profiles accumulated from the cleared state. D equals Q in every file, so every start is covered. A stream has 512 * G words in the order of the dump packets (beam 0 to 63, then gate 0 to G - 1, then lag 0 I, lag 0 Q, and so on to lag 3 Q). The testbench places each received dump word at the start index given by its packet header. Lag k of gate g is never accumulated for k > g and reads 0.

## 2. Scenarios

The scenarios below are generated. OUT_SHIFT equals LAG_IN_SHIFT in every file, so a lag operand is exactly the 16-bit I or Q of a received beam word. The workload's profile is one gate long, so that its dump takes 8 gate periods of the bench's time and not 15. `two_gates.hex` is the earlier workload case with two gates, for the link resets of each gate slot, and `nine_gates.hex` carries random beams through nine gates, so that lags 1 to 3 are formed from random words.

| File | Words | Seed | G | P | Q | D | SHIFTS | Coefficients | Phase words |
|---|---|---|---|---|---|---|---|---|---|
| `workload.hex` | 2440 | 1 | 1 | 2 | 4 | 4 | `0x00020707` | random, gain 0.8 to 1.2 | random, unit magnitude |
| `two_gates.hex` | 4744 | 1 | 2 | 2 | 4 | 4 | `0x00020707` | as `workload.hex` | as `workload.hex` |
| `nine_gates.hex` | 5320 | 9 | 9 | 1 | 1 | 1 | `0x00030707` | random, gain 0.8 to 1.2 | random, unit magnitude |
| `basic.hex` | 2440 | 2 | 1 | 1 | 4 | 4 | `0x00010707` | unity | cos 4096, sin 0 |
| `saturate.hex` | 712 | `0x80000000` | 1 | 1 | 1 | 1 | `0x00000A0A` | unity | cos -4096, sin -4096 |
| `long_integration.hex` | 712 | `0x80000000` | 1 | 7 | 1 | 1 | `0x00030A0A` | unity | cos -4096, sin -4096 |

The shift fields of these SHIFTS values are listed below.

| File | OUT_SHIFT | LAG_IN_SHIFT | LAG_OUT_SHIFT |
|---|---|---|---|
| `workload.hex` | 7 | 7 | 2 |
| `two_gates.hex` | 7 | 7 | 2 |
| `nine_gates.hex` | 7 | 7 | 3 |
| `basic.hex` | 7 | 7 | 1 |
| `saturate.hex` | 10 | 10 | 0 |
| `long_integration.hex` | 10 | 10 | 3 |

An OUT_SHIFT of 7 puts the random beam words at an rms of about 6,400 to 6,800 and a peak of about 22,800, so no beam word saturates. Except in `saturate.hex` and in `nine_gates.hex`, whose shift of 3 makes the lag products of random beams round away three bits, LAG_OUT_SHIFT is the smallest shift s whose longest integration without saturation (2^s - 1 profiles) covers P.

## 3. Saturation

The tone scenarios are built to reach the full-scale lag product. The tone lands in beam 0 alone, and the phase word of magnitude sqrt 2 at 225 degrees rotates it to I = Q = -67,106,816 in each gate sum. At a shift of 10 this rounds to -65,534, which clamps to -32,768 in both I and Q, so the lag-0 product of beam 0 is 2^31. The expected outcome of each scenario is listed below.

| File | Saturated beam words | Saturated dump words | STATUS.LAG_SATURATED |
|---|---|---|---|
| `workload.hex` | none | none | clear |
| `two_gates.hex` | none | none | clear |
| `nine_gates.hex` | none | none | clear |
| `basic.hex` | none | none | clear |
| `saturate.hex` | beam 0 of every gate (`0x80008000`) | beam 0, gate 0, lag 0 I (`0x7FFFFFFF`) | set |
| `long_integration.hex` | beam 0 of every gate (`0x80008000`) | none, beam 0 lag 0 I ends at 7 * 2^28 (`0x70000000`) | clear |

Every other word of the two tone scenarios is 0. An eighth profile in `long_integration.hex` would saturate beam 0 lag 0 I.
