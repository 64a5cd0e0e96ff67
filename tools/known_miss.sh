# tests/known_misses.txt holds "<check>: <reason>" and one or more "<check> failure: <pattern>" lines, each an
# extended regular expression; a failed check is a known miss only when its log has a line matching every pattern
# and each of its failure lines (those beginning "failure:" or "FAIL ") matches one of them
misses=${KNOWN_MISSES:-tests/known_misses.txt}

miss_listed() {
  grep -q "^$1:" "$misses" 2>/dev/null
}

miss_reason() {
  grep "^$1:" "$misses" | cut -d: -f2- | sed 's/^ *//'
}

miss_matches() {
  local patterns pattern
  patterns=$(grep "^$1 failure: " "$misses" | sed 's/^[^:]*: //')
  [ -n "$patterns" ] && [ -f "$2" ] || return 1
  while IFS= read -r pattern; do
    grep -Eq -- "$pattern" "$2" || return 1
  done <<< "$patterns"
  ! grep -E '^(failure:|FAIL )' "$2" | grep -Evq -- "$patterns"
}
