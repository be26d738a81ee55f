/^  PIN fab_own_ready$/,/^  END fab_own_ready$/d
