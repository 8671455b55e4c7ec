#!/bin/sh
# usage: simulate.sh FILE_LIST TOP [+PLUSARG...]
set -eu
list=$1
top=$2
shift 2
exec "${POPPY:-poppy}" sim -f "$list" --top "$top" -nospecify "$@"
