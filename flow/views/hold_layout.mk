# Read after the Makefile by make views (mk/views.mk), in the second make that makes the pin list of
# mk/pins.mk: the routed database is taken as it stands, a file without prerequisites, so that make remakes
# none of the layout's stages for the list; the list is still made anew where the database is newer.
$(ROUTE)/route.odb: ;
