# views_bad.sed : drops the pin tdo from the abstract, so read_views must fail
/^  PIN tdo$/,/^  END tdo$/d
