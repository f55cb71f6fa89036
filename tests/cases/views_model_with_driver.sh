#!/bin/bash
# ============================================================================
# views_model_with_driver.sh : timing model written with the port drivers
# ============================================================================

# The functional constraints are copied with an indented second
# set_driving_cell line, which the views script's filter does not drop, and
# the SS model is written from them into a folder of its own.
set -euo pipefail
target_dir=$1
views_odb=$2
views_spef=$3

mkdir -p "$target_dir"
sed 's/^set_driving_cell .*$/&\n  &/' constraints/cholet_rtb_func.sdc > "$target_dir/cholet_rtb_func_driver.sdc"
test "$(grep -c '^  set_driving_cell ' "$target_dir/cholet_rtb_func_driver.sdc")" -eq 1

env PROJECT_ROOT="$PWD" VIEWS_DIR="$target_dir" VIEWS_STEP=model_ss VIEWS_ODB="$views_odb" VIEWS_SPEF="$views_spef" \
    VIEWS_FUNC_SDC="$target_dir/cholet_rtb_func_driver.sdc" \
    openroad -exit -no_splash -threads 1 scripts/views/write_views.tcl
