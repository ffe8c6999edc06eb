#!/bin/sh
# usage: tools/simulate.sh LIST TOP [+plusarg ...], a four-state run from X of the files in LIST
# specify blocks are off, so netlists run with the cells' functions alone
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 -nospecify "$@"
