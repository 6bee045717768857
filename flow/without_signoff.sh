#!/bin/sh
# An empty file system over /opt/signoff, in a mount namespace of the command's own, leaves the
# command as a top without the sign-off installation would be.
exec unshare --mount --propagation private sh -c '
  mount -t tmpfs -o size=1m,mode=0555 none /opt/signoff || exit 2
  if [ -e /opt/signoff/sdc.tcl ] || command -v signoff >/dev/null 2>&1 && signoff help >/dev/null 2>&1; then
    echo "ERROR the sign-off installation is still reachable"
    exit 2
  fi
  exec "$@"' without_signoff "$@"
