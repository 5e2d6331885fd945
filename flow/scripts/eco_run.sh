#!/bin/bash
# Runs the ECO stage under a time limit. The stage bounds the router's passes but not their time: in
# trial t15 the diode step's router stalled on one thread in its fourth pass, at 96 violations, and
# had not ended after more than 10 minutes. A stage that has not ended within ECO_TIME_LIMIT is
# stopped and runs once more from the same input database, with three passes for each routing of
# changed nets and four retries of the nets that the router names (the trunk keeps its passes).
# The second attempt has the same limit, and a second time-out fails the stage.
limit=${ECO_TIME_LIMIT:-100m}
if [ $# -eq 0 ]; then
  echo "eco_run: no command given" >&2
  exit 2
fi
timeout --kill-after=1m "$limit" "$@"
status=$?
if [ $status -ne 124 ] && [ $status -ne 137 ]; then
  exit $status
fi
echo "eco_run: the stage did not end within $limit and runs again with 3 router passes and 4 retries" >&2
ECO_TRUNK_PASSES=${ECO_ROUTER_PASSES:-10} ECO_ROUTER_PASSES=3 ECO_ROUTER_RETRIES=4 \
  timeout --kill-after=1m "$limit" "$@"
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "eco_run: the second attempt did not end within $limit either" >&2
fi
exit $status
