# res_grant_err left undriven at the top
s/\.res_grant_err(res_grant_err)/.res_grant_err()/
