# the synchronizer model with its late bits taken out must fail the run
mkdir -p build/checks/cases
sed 's/\$urandom_range(1) == 1/1'"'"'b0/' tests/sync_delay/hre_sync.sv > build/checks/cases/hre_sync_never_late.sv
! cmp -s tests/sync_delay/hre_sync.sv build/checks/cases/hre_sync_never_late.sv || exit 1
make -s sync-delay SYNC_SEEDS=1 SYNC_MODEL=build/checks/cases/hre_sync_never_late.sv 2>&1 \
  | grep -q '^seed 1: FAIL (exit 0, 0 late bits'
