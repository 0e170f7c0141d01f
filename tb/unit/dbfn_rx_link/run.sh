bash "$(dirname "$0")/check.sh"
