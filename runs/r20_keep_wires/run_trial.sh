#!/bin/bash
# Trial of run r20: the ECO revision with unchanged signal wires kept, the
# route run in sessions of flow/route_changed.sh (trial.patch applied to a
# copy of the checkout). KW_SRC is that copy, KW_BUILD its build folder,
# R18_BUILD the build folder of run r18, whose final database was the start.
# Written for this run's folders, not a make target; kept as a record.
set -u
cd KW_SRC
B=${TRIAL_BASE:-R18_BUILD}
K=KW_BUILD
export FLOW_HOME=/opt/orfs/flow NUM_THREADS=8
mkdir -p $K/eco/constraints $K/eco/repair $K/eco/swap
for d in synth finish macro_views; do ln -sfn $B/$d $K/$d; done
ln -sfn $K build
cp $B/eco/constraints/*.sdc $K/eco/constraints/
SDC=$K/eco/constraints/func.sdc
step() { echo "$(date +%T) $*"; }
step repair
INPUT_DB=$B/finish/sooke_ft.odb SPEF_FILE=$B/finish/sooke_ft.spef REPAIR_SETTINGS=eco/repair.tcl CORNERS="SS FF" \
  SDC_FILE=$SDC STAGE_DIR=$K/eco/repair openroad -no_init -no_splash -exit -log $K/eco/repair/repair.log flow/post_route.tcl > /dev/null || { step repair failed; exit 1; }
step route sessions
CORNERS="SS FF" SDC_FILE=$SDC flow/route_changed.sh $K/eco/repair/placed.odb $K/eco/repair || { step route failed; exit 1; }
step extract
INPUT_DB=$K/eco/repair/sooke_ft.odb SPEF_FILE=$K/eco/repair/repaired.spef STAGE_DIR=$K/eco/repair SDC_FILE=$SDC \
  openroad -no_init -no_splash -exit -log $K/eco/repair/extract.log flow/extract.tcl > /dev/null || { step extract failed; exit 1; }
step swap
INPUT_DB=$K/eco/repair/sooke_ft.odb SPEF_FILE=$K/eco/repair/repaired.spef REPAIR_SETTINGS=eco/repair.tcl CORNERS="SS FF" \
  SDC_FILE=$SDC STAGE_DIR=$K/eco/swap openroad -no_init -no_splash -exit -log $K/eco/swap/swap.log eco/swap.tcl > /dev/null || { step swap failed; exit 1; }
step finish
INPUT_DB=$K/eco/swap/sooke_ft.odb CORNERS="SS FF" SDC_FILE=$SDC STAGE_DIR=$K/eco \
  openroad -no_init -no_splash -exit -log $K/eco/finish.log flow/finish.tcl > /dev/null || { step finish failed; exit 1; }
step signoff
signoff run signoff/sooke_ft_eco.toml -j 6 --out KW_SIGNOFF > KW_SIGNOFF.log 2>&1
step "signoff rc $?"
