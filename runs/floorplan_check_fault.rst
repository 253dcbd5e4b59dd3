Floorplan check on a mis-rotated SRAM
=====================================

The floorplan check must fail on a layout that breaks the floorplan. We gave it a scratch
copy of the top floorplan (stage 2_4_pdn) in which tests/cases/misrotated_sram.tcl had turned
u_transpose/u_half0_bank2/u_ram from MY to R0. Turning the macro about its own origin also
moves its box west by one SRAM width, so several rules break at once.

The copy was written and checked with::

    SOURCE=build/ptf_top/2_4_pdn.odb TARGET=build/pnr-work/top_misrotated.odb \
        openroad -no_init -exit tests/cases/misrotated_sram.tcl
    openroad -python -exit scripts/check_floorplan.py ptf_top build/pnr-work/top_misrotated.odb

The check exited with status 1::

    FAIL macro orientation: even banks MY, odd banks R0, lanes R0; wrong: ['u_transpose/u_half0_bank2/u_ram R0']
    FAIL SRAM field: bank b in column b from the west, half 0 north of half 1
    FAIL SRAM pin channels: each even bank's pins face its odd neighbour
    FAIL channel width: widest 18.720 um (beside u_transpose/u_half0_bank1/u_ram), limit 12.0
    FAIL macro keep-outs: 2.0 um halo around every macro, 981 intrusions
    13 passed, 5 failed

On the unmodified floorplan the same check passed all 18 items. The fault was run once by
hand and is not part of CI.
