# every row ten times as long, as from an outline solved for the wrong area
s/^\(ROW .* DO \)\([0-9]*\) /\11\2 /
