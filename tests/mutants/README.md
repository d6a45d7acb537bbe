# Surviving mutants

The sign-off mutants check leaves six survivors: 93 and 101 in the chain, and 4, 13, 90 and 99 in the top, numbered as the check numbers them. Three change what a port shows and are caught by the unit benches, which the check does not run. The other three change nothing at the top's ports under the constraints below, and the formal checks in this folder show it.

Mutant 17 of the top, whose window loads `shift_taken` at every half edge but a window start, survived until the window ended on a lower `STAT_SHIFT`. It then ends a window that a shift raised in every chain and lowered again above the window's bound keeps open, and the accumulators run catches it, so its formal check was removed.

The chain's sign-off bench is the top's bench, and neither chain survivor reaches a top port. With the chain unit bench added as an `[[extra_bench]]` of the chain's configuration, the check catches both, 20 of 20 in control logic; a release still counts the design's own bench alone, which leaves 18 of 20.

## Survivors

| Level | Mutant | Change | Outcome |
|---|---|---|---|
| chain | 93 | `stat_power` loads when `half_state` is low, at each half edge, and so one `clk_dp` edge after `stat_bin`, `stat_corr_re` and `stat_corr_im` | Caught by the chain unit bench, whose record check reads the port before the half edge. In the top's zero-delay simulation the accumulators take the port after the chain's registers have moved at the same edge, so the top's bench cannot see it. |
| chain | 101 | The next value of `sts_shadow_complete` is inverted: 1 in reset, then toggling at every edge that does not load it | Caught by the chain unit bench in the cycle after the first reset edge. The top leaves the output unconnected. |
| top | 4 | Lane 1 of the fitter gives 0x00000002 with the sign where it flushes a result below the normal range to a zero | Proved equivalent through the lanes and the datapath, with the SRAMs and the hand-over's reads as the RTL gives them: `m4_fma`, `m4_datapath`. |
| top | 13 | Bit 5 of the reciprocal's product `mantissa_1 * estimate_1` is inverted | The result moves by one unit in the last place for 1,515 of the 2^23 mantissas and stays within the 1 ulp that the block specification allows, so a refit's knots may differ within the refit tolerance and the top's bench cannot reject it. Caught by the fitter arithmetic bench, which compares every mantissa of one binade, and a share of three more, with the chord and Newton step. |
| top | 90 | An empty-mask refit loads the sequencer's chain numbers with 0 | Proved that only the chain numbers differ, and only while no pair is fitted, checked or handed over: `m90_sequencer`. |
| top | 99 | A `WRITE` of `CHAIN_STATUS` also sends a load word with address 0x44 to its chain | Proved that the extra words are those of `CHAIN_STATUS` alone, and that the chain's settings and knot table ignore them: `m99_packet`, `m99_chain`. |

## Formal checks

Each check is proved by k-induction with sby. Most are miters of the original module and the mutant, or of two copies that receive related inputs; `m99_packet` and the `special` task of `m4_fma` check a property of one copy. `make_mutants.py` writes the mutated modules from the RTL, so the checks follow the RTL as it is; it stops when a file no longer holds the text that a mutant changes.

| Check | Proves | Constraint |
|---|---|---|
| `m99_packet` | In `rcal_packet`, a chain setting word with offset bit 2 set that is written, which the mutant sends on, has offset 0x044 | None. |
| `m99_chain` | `rcal_chain_settings` and `rcal_knot_table` give the same settings, tables, bank and completion outputs when one copy receives extra load words at 0x44, and the address and data lines differ between words | Load words that both copies receive are equal. |
| `m90_sequencer` | `rcal_fitter_sequencer` and its mutant give equal outputs in every cycle, except the chain numbers, which are equal in every state but idle and pair setup | None. |
| `m4_fma` | The mutant lane gives the original result, or a word with a zero exponent and the same sign where the original gives a zero. Operands that read as the same value (a word with a zero exponent reads as a zero of its sign) give the same result, and such words the same Q2.16 knot in `rcal_fp_to_fixed`. | None. |
| `m4_datapath` | In `rcal_fitter_datapath` with the lanes and the reciprocal cut out, the codes, the SRAM controls and the reciprocal's operand are equal, and every word on its way to a lane, an SRAM or the hand-over reads as the same value | The cut-out units behave as `m4_fma` proves, and the SRAMs return words that read as the same value. |

Each check has a selftest that gives it a bad input: offset 0x045 expected instead of 0x044, load words at 0x43 instead of 0x44, chain numbers compared in every state, or words related at exponent 1 instead of 0. A selftest passes only when sby finds the difference.

## What the checks leave to the RTL

The constraints are met in the top for these reasons, read from the RTL:

- 99: the mutant drops only `!word_offset[2]` from the packet handler's `load_valid`. The loader sends a packet word only to the chain that `pending` names, and keeps no queue, so the extra word delays none that follows; the other chains see only the changed `ld_addr` and `ld_data`, without `ld_valid`. In `rcal_chain` the load word reaches `u_settings` alone, and the settings' outputs reach `u_table`, the TX path, the statistics front end and the status block.
- 90: the chain numbers feed the issue stage, which registers them as `acc_rd_chain` and `tbl_rd_chain` beside `acc_rd_en` and `table_valid`, both of which need a running pair, and the hand-over, which reads them while it sends a pair's words. The bin reader and the loader select data with those numbers, and `rcal_fitter_inputs` takes that data only behind `acc_rd_en` and `table_valid`.
- 4: lane 1 never writes row 3 (`LANE1_ROWS`), the reciprocal and its floor check read only row 3, and the hand-over reads SRAM words only through `rcal_fp_to_fixed`. The SRAMs store and return words unchanged, so words written alike read back alike.

## Running

`tests/mutants/run.sh` runs every task in `build/mutants` and closes with a line such as `12 passed, 0 failed`; `ONLY` selects tasks by a pattern, such as `ONLY=m4_ tests/mutants/run.sh`. A task that times out (`PROOF_SECONDS`, 1,200 s by default) fails. All of them take about four minutes. They need Yosys with `read_slang`, sby, Yices and Z3, and are not part of `make ci`.
