#!/bin/bash
# Runs the real signoff and signoff-run recipes with stubs for the sign-off
# command and the own checks, and every prerequisite taken as up to date.
set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

flow=$work/flow
cat > "$work/stub.mk" <<'STUB'
own-checks:
	@sleep 1
	@touch $(STUB_DIR)/own-checks.ran
	@echo "own checks stub: exit $(OWN_STATUS)"
	@exit $(OWN_STATUS)
STUB

for status in 0 1; do
  printf '#!/bin/bash\ntouch "%s/signoff.ran"\necho "signoff stub: exit %s"\nexit %s\n' "$work" $status $status \
    > "$work/signoff_$status.sh"
done

old="-o views -o $flow/anc/final.odb -o $flow/views/anc_slow.lib -o $flow/views/anc_fast.lib"
make_cmd="make -f $root/Makefile -f $work/stub.mk $old"

# runs make signoff; prints its exit status
run_signoff() {
  local signoff_status=$1 own_status=$2 dry=${3:-}
  rm -f "$work/signoff.ran" "$work/own-checks.ran"
  timeout 120 $make_cmd $dry --no-print-directory signoff FLOW_BUILD="$flow" STUB_DIR="$work" \
    OWN_STATUS=$own_status SIGNOFF="bash $work/signoff_$signoff_status.sh" MAKE="$make_cmd" \
    > "$work/make.log" 2>&1
  echo $?
}

passed=0
failed=0

# the stubs stand in for everything that would run
status=$(run_signoff 1 0 -n)
others=$(grep -vE "^make -f $root/Makefile -f $work/stub.mk |^bash $work/signoff_1.sh |^sleep 1$|^touch $work/own-checks.ran$|^echo \"own checks stub|^exit 0$|overriding recipe for target 'own-checks'|ignoring old recipe for target 'own-checks'" "$work/make.log")
if [ "$status" -ne 0 ] || [ -n "$others" ] || ! grep -q "^bash $work/signoff_1.sh" "$work/make.log"; then
  echo "FAIL dry_run: make signoff would run more than the stubs (exit $status):"
  sed 's/^/    /' "$work/make.log"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi
echo "PASS dry_run: only the stubs would run"
passed=$((passed + 1))

# name, sign-off status, own-checks status, expected make status (0 or nonzero)
cases=(
  "both_pass 0 0 0"
  "signoff_fails 1 0 nonzero"
  "own_checks_fail 0 1 nonzero"
  "both_fail 1 1 nonzero"
)
for entry in "${cases[@]}"; do
  read -r name signoff_status own_status expected <<<"$entry"
  status=$(run_signoff "$signoff_status" "$own_status")
  ran=""
  [ -f "$work/signoff.ran" ] || ran="$ran, the sign-off command did not run"
  [ -f "$work/own-checks.ran" ] || ran="$ran, the own checks did not run"
  if [ "$expected" = 0 ]; then
    [ "$status" -eq 0 ] && verdict=ok || verdict=bad
  else
    [ "$status" -ne 0 ] && verdict=ok || verdict=bad
  fi
  if [ $verdict = ok ] && [ -z "$ran" ]; then
    echo "PASS $name: make signoff exited $status$ran"
    passed=$((passed + 1))
  else
    echo "FAIL $name: make signoff exited $status, expected $expected$ran"
    sed 's/^/    /' "$work/make.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
