# the run.sh that sources this sets root, build and bench, and defines compile
# and try_mutant, which prints the line that caught a mutant or nothing

# mutants: file, sed expression and what it breaks
run_mutants() {
  local image=$1
  local n=0 failed=0 file expr what dir caught
  while IFS=$'\t' read -r file expr what; do
    case "$file" in ''|'#'*) continue;; esac
    n=$((n + 1))
    dir=$build/mutant$n
    rm -rf "$dir"
    cp -r "$root/rtl" "$dir"
    sed -i "$expr" "$dir/$file"
    if cmp -s "$root/rtl/$file" "$dir/$file"; then
      echo "FAIL mutant $n ($what): edit matched nothing"
      failed=$((failed + 1))
      continue
    fi
    compile "$dir" "$dir/$image" || { echo "FAIL mutant $n ($what): build"; failed=$((failed + 1)); continue; }
    caught=$(try_mutant "$dir/$image" "$dir")
    if [ -n "$caught" ]; then
      echo "PASS mutant $n ($what) caught: $caught"
    else
      echo "FAIL mutant $n ($what) survived"
      failed=$((failed + 1))
    fi
  done < "$bench/mutants.txt"
  return $((failed != 0))
}
