# clock_groups_bad.sed : TAP group 5 ns after the other test groups at the fast corner
s/^\(TEST_GROUPS fast .* tap *\)[0-9.]*/\15.000/
